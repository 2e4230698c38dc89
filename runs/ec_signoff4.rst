.. ============================================================================
.. ec_signoff4.rst  Closing build and whole sign-off of both levels
.. ============================================================================

==============================================
Closing build and whole sign-off, both levels
==============================================

``make signoff SIGNOFF_RECORD=--record`` was run once from a clean clone of
commit c165a6e with an empty build folder, starting at 00:04 UTC. It builds
the partition to GDS and views, then runs the partition's sign-off beside the
top's build, and the top's sign-off beside the project's own checks
(``tools/signoff_all.sh``). Against the third build (``ec_signoff3.rst``) the
flow changed in five ways:

* Synthesis keeps the RTL's duplicated registers apart (the five reset
  registers, the SRAM read data copies, block maps), keeps word names and
  registers that hold their unknown start value, and runs its generic steps
  with ``-keepdc``. The sign-off rtl check pairs every register.
* The chip chains run from ``scan_in`` through ``u_part0`` to ``u_part3`` and
  then the top chain to ``scan_out``, with the ``scan_in`` pins under
  ``u_part0`` (design review L1, L1a).
* The partition's views are exact for the check that each corner serves and
  carry slew and load limits on their pins (``ec_part_views.rst``).
* The bench has tests that kill the third build's mutant survivors.
* The steps of ``make signoff`` run in two parallel branches.

The steps ended as below (``build/signoff_all/steps.txt``). The top's ECO
stage was still running when the session had to end, so the top's own
sign-off and the checks that read the top's final database did not run.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     4,662 s (synthesis to views and view compare)
signoff_part     pass     2,009 s, SIGNOFF PASS
check_part       pass     3 s
check_scan       pass     10 s
build_top        not done stopped in the ECO stage, see section 2
signoff_top      not run  waits for the top's final database
own checks       not run  check-scan-top, scan-shift, mbist-chip,
                          flat-timing, shift-power, xprop, ir-split
================ ======== =================================================

1. Partition
============

Synthesis gave 53,880 cells and 8,273 flip-flops (52,404 and 7,957 in the
third build), so the floorplan gave a die of 176.74 x 117.99 um (20,854 um2,
within the outline goal of 19,700 to 20,950 um2). The stages ended as below
(flow extraction, setup at SS and hold at FF).

========== =========== ========== ========================================
stage      setup (ps)  hold (ps)  note
========== =========== ========== ========================================
place      +60.1       -12.6      hold not repaired yet
cts        +9.1        +18.1
grt        +17.8       +13.2      no overflow, 26.1% of the resources
route      +22.8       +12.1      0 violations after 44 minutes
eco        +22.8       +12.1      goals met in round 1, nothing changed
========== =========== ========== ========================================

.. code-block:: text

   ECO round 1: setup 22.79 ps, hold 12.13 ps, 0 pins over their slew limit, worst slew slack 26.0% of the limit
   ECO: goals met

The views were written one corner a session and compared with the
partition's netlist (``make view-compare-part``, VIEW COMPARE PASS, report
in ``closing/ec_part_view_compare.rpt``). After the run, flow/views.tcl
gained input checks written as tables of the pin's transition and measured
cross-clock checks (``ec_top_readback.rst``). Views of this build's
partition written with that script also pass the compare at SS and FF
(``closing/ec_part_view_compare_final_script.rpt``), but the run's own
figures come from the views of commit c165a6e. The sign-off run took 33 minutes
with four jobs:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 2000 s
   SIGNOFF PASS ec_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +22.8 ps and hold +12.1 ps over every mode and corner, DRC (0 markers
beyond the stock classes), LVS, routing, IR 0.46% (VDD) and 0.55% (VSS, at
``clkbuf_sram_3``), power 41.40 mW, coverage 99.4% of lines and 98.5% of
branches, mutants 28 of 30 and 20 of 20 (control), gate-level bench 24 of 24,
equiv and rtl (8,273 of 8,273 registers each) pass; 61,568 cells placed,
SLVT 3.0%. The lock check was not applicable, because the clean clone lies
outside the project's workspace and has no lock folder beside it; CI compares
the lock on every landing. The figures were written to ``runs/signoff.csv``.
The floorplan check and the partition's scan chain check pass (8 chains of
1,033 to 1,034 flops).

2. Top
======

Synthesis gave 15,631 cells and 3,135 flip-flops, and the floorplan a die of
756.86 x 226.18 um (171,185 um2, within the outline goal of 163,000 to
173,100 um2). Stitching built the new chip chains: the top chains hold 372
to 374 flops (spread 0.53%) with 3 lockup latches each, 24 in all. The top
read the mended partition views at every stage.

========== =========== ========== ========================================
stage      setup (ps)  hold (ps)  note
========== =========== ========== ========================================
cts        -10.5       -21.2      before global routing's repair
grt        +11.9       +13.4      no overflow, 4.9% of the resources
route      +21.8       -24.6      0 violations after 51 minutes; the
                                  figures are the ECO's first extraction
========== =========== ========== ========================================

The routed top misses hold at 427 endpoints by up to 24.6 ps at FF, where
global routing's estimate had met it by 13.4 ps. The worst endpoints are
partition inputs of the pass-through bus (``u_part0/me_in_data[156]``).
Those checks are 10 to 46 ps larger than in the third build's views, which
left out the partition's own derates (``ec_part_views.rst``), so the
third build met them only because its views were optimistic. The ECO's
first round inserted 1,148 hold buffers and met hold on its estimate:

.. code-block:: text

   ECO round 1: setup 21.84 ps, hold -24.63 ps, 0 pins over their slew limit, worst slew slack 7.9% of the limit
   [INFO RSZ-0032] Inserted 1148 hold buffers.
   ECO: 1159 cells new, resized or moved, 3999 cells within reach; 4739 nets to route again

The worst path, timed afterwards on the routed database with the ECO's
first extraction (FF, ``report_checks -path_delay min``):

.. code-block:: text

   283.5 ^ u_ctx_init.g_lane[0].pre_state[10]$_DFF_P_/CLK   reference of the input delay
   285.4 v me_in_data[156] (in)
   297.5 v hold4754/Y (BUFx2_ASAP7_75t_R)                  put in at global routing
   310.0 v u_part0/me_in_data[156] (ec_part)                data arrival
   232.1 ^ u_part0/core_clk (ec_part)
    94.6   library hold time                                the view's derated check
   -24.6   slack (VIOLATED)

The pass-through input delay counts from the mean clock arrival of the top's
port registers, 51 ps after the clock reaches ``u_part0``'s pin, and the
partition's own tree then clocks its input flops later still, which the
view's hold check of 94.6 ps carries. The hold buffer that global routing
put on the path was sized on estimated parasitics and lost 38 ps once
the routed wires were extracted.

Its incremental global routing of the 4,739 touched nets then ran in
FastRoute's maze routing (``mazeRouteMSMD`` under ``endIncremental``, read
from the process's stack) for over an hour on one thread, and it had not
ended when the session stopped. The hold buffers crowd the 10 um west margin
and the channels where the pass-through bus enters each partition, which is
the likely cause; it was not confirmed. Repairing the pass-through hold at
global routing, with margin against the routed extraction, would put those
buffers in before detailed routing.

Checks run on the routed top before the ECO (``6_4_route.odb``), outside
``make signoff``:

.. code-block:: text

   signoff run (probe of ec_top.toml on 6_4_route.odb) --only equiv,rtl
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  rtl          6 of 6 items passed, 39 s

   check_scan_top.tcl on 6_4_route.odb
   SCAN CHECK PASS: 8 chains from scan_in through 4 partitions and 2986 top flops to scan_out, 24 top lockup latches

The chip scan shift simulation (``tools/scan_shift.sh``, Verilator) on the
closing partition netlist and a netlist written from the routed top:

.. code-block:: text

   chain 0: 4504 flops (top 372, partition 1033 x 4), inverting 0, measured length 4504, 0 mismatches
   chain 7: 4510 flops (top 374, partition 1034 x 4), inverting 0, measured length 4510, 0 mismatches
   shift cycles 22646, longest chain 4510
   SCAN PASS

3. Not run or not finished
==========================

* The top's ECO, final database, GDS, views and whole sign-off run.
* ``signoff run signoff/ec_top.toml --release``, because the top is not
  signed off. The partition's release run is in section 4.
* The own checks that read the top's final database: check-scan-top and
  scan-shift on it (run on the pre-ECO database instead, above),
  mbist-chip, flat-timing, shift-power, the four-state check in this run and
  the IR split. Their last figures are from the third build
  (``flat_timing.rst``, ``mbist_chip.rst``, ``ec_signoff3.rst``).
* ``make handoff`` on this build, which needs the top's final views.

4. Release run of the partition
===============================

``signoff run signoff/ec_part.toml --release -j 3`` on the closing build,
with the lock folder made visible beside the clean clone so that the lock is
compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made, because the top is not signed off.

