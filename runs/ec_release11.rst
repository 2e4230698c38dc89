.. ============================================================================
.. ec_release11.rst  Release 1.1 closure and release run
.. ============================================================================

==========================
Release 1.1, closing runs
==========================

Release 1.1 takes the netlist frozen at commit 588653d through the clock
tree, routing, the ECOs and GDS on the outlines that the specification's
goals now carry (partition 170.640 x 114.210 um, top 732.480 x 222.336 um).

1. Before routing
=================

1.1 Top power grid
------------------

``make ir-estimate-top`` read the release 1.1 top at 1.57% (VDD) and 1.54%
(VSS) on release 1.0's grid, about 1.7% at sign-off by release 1.0's ratio
of sign-off to estimate, within 0.1 point of the 1.8% limit. The M7 straps
over the partitions bind, and their pitch went from 5.4 to 2.7 um (estimate
1.15% and 1.31%). The trials, the calibration and the partition's estimate
are in ``ec_top_ir.rst``, section 3. The bump feed points were written again
from the new grid on the new outline.

1.2 Removal chain at the core reset synchronizer
------------------------------------------------

Release 1.0's ``6_6_nets`` sized its chain from the removal slack before
its own repeaters. The repeaters split the reset net to ``u_part3`` and
speed it, so the chain came out short. The stage now routes the repeaters,
extracts again, and sizes the chain from that extraction; a second round
adds cells if the first leaves a check under the 40 ps aim. The new stage
was run on release 1.0's routed top (``6_5_eco.odb`` of its release build,
release 1.0 partition views):

.. code-block:: text

   nets_test after the repeaters: setup 22.69 ps, hold 6.33 ps, 0 pins over their slew limit
   nets_test: removal 6.33 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN ... on net2415, from a port
   nets_test: 4 BUFx2_ASAP7_75t_L in front of u_core_reset.release_n[0]$_DFF_PN0_/RESETN ...
   nets_test: 0 nets with removal checks from the ports under 40 ps
   nets_test: removal 43.89 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN after
   nets_test: setup -28.13 -> 22.64 ps, hold 6.57 -> 6.56 ps

The table compares the stage's figures on the same database.

=========================== ============== ==============
figure                      release 1.0    this stage
=========================== ============== ==============
removal before the chain    +20.56 ps      +6.33 ps
cells in the chain          2              4
removal after the stage     +25.22 ps      +43.89 ps
setup after the stage (SS)  +22.7 ps       +22.64 ps
=========================== ============== ==============

The removal before the chain is read before the repeaters in release 1.0
and after them here, which is the 14 ps that the old stage missed.

1.3 Utilization after the tree and repairs
------------------------------------------

``make check-part`` now also reads the final database, without filler
cells. The rehearsal build of the frozen netlist (``build/``, commit
aa0f59f) read:

.. code-block:: text

   PASS  utilization            49.5% (target 48% +- 2), placed cells 47.1%, cells 7159 um2, core 18277 um2, macros 3090 um2
   final stage, build/ec_part/6_final.odb
   FAIL  utilization            52.1% (target 48% +- 2), placed cells 52.1%, cells 7905 um2, core 18277 um2, macros 3090 um2

The floorplan sizes the core from the synthesized cell area and the scan
flops' extra area (6,838.7 um2) with a 5% reserve. Release 1.0's netlist
held ABC's buffers, so the reserve covered the tree and hold buffers
(final 49.8%). Release 1.1 maps without ABC's buffer step, and placement's
repair puts those buffers back: the final cells, taps out, are 14.0% above
the synthesized area. A reserve of 14% gives, from the same floorplan
script, a core of 172.098 x 113.670 um and a die of 176.418 x 117.990 um
(20,816 um2), within 0.2% of release 1.0's outline. That die lies above the
goal's 20,080 um2, so release 1.1 is built on the goal's outline and the
miss is listed (``part-utilization`` in ``signoff/pending``).
