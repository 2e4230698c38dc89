.. ============================================================================
.. ec_part_route.rst  Partition clock tree and routing run
.. ============================================================================

===========================
Partition tree and routing
===========================

1. Result
=========

The partition was taken from placement through scan stitching, the clock tree,
global routing, detailed routing, fill and GDS in one run of the flow's new
stages. The clock tree met setup at SS by 4 ps and hold at both corners after
repair at SS and FF together. Global routing left no overflow, with M2 at 44%
of its resources and M6 at 12%.

.. code-block:: text

   M2              440997        194747           44.16%             0 /  0 /  0
   Total          2328228        600829           25.81%             0 /  0 /  0

Detailed routing took 48 minutes and its checker reported no violation. The
flow's extraction of the routed partition reads as follows.

============ ========= ========= =========
corner       check     WNS       TNS
============ ========= ========= =========
SS           setup     -0.56 ps  -1.29 ps
SS           hold      +12.9 ps  0
FF           setup     +38.8 ps  0
FF           hold      -3.05 ps  -6.32 ps
============ ========= ========= =========

2. Open
=======

The last setup and hold misses are a few picoseconds and are for the ECO
stage, which does not exist yet. Sign-off's own extraction, timing in the four
modes, DRC, LVS, IR drop and the gate-level simulations have not been run on
this database. The views written for the top come from this run.
