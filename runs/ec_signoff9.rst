.. ============================================================================
.. ec_signoff9.rst  Fifth closing run of both levels
.. ============================================================================

=================================
Fifth closing run of both levels
=================================

The fourth closing run (``ec_signoff8.rst``) left two items: the top's
sign-off failed only on a pending row that no longer covered a miss (the
row was removed at its landing), and ``make flat-timing`` failed on
removal at the core reset synchronizer. This record gives the fix for the
second and the fifth closing run: ``make signoff SIGNOFF_RECORD=--record``
at commit 459d20d, started at 05:45 UTC in the clone of the fourth run with
its build folder in place. The Makefile's stamps, which hash their stages'
input contents, found every stage of the partition and the top's stages up
to the ECO up to date; the run redid the partition's view compare and
sign-off, and the top from stage ``6_6_nets`` on. It is not a build from an
empty folder, which takes about seven hours on this machine, more than a
working session.

1. Removal at the core reset synchronizer
=========================================

In the test modes ``test_mode`` bypasses the reset synchronizers, so the
tester drives ``core_rst_n`` and the constraints time it like a scan input
(maximum 40% of the period, minimum 0), against the port reference that
they take from the mean clock arrival at the top's registers. The path from
the port to the synchronizer's asynchronous clears
(``u_core_reset.release_n[0]`` and ``[1]``) is short (111.1 ps at SS), and
the synchronizer is clocked late in the top's tree (585.5 ps at SS). The
fourth run's top sign-off read its removal at +15.12 ps; flat timing, whose
port reference is the mean over the chip's registers, the partitions'
included, put the reference 25.3 ps earlier (502.2 against 527.5 ps) and
read -10.20 ps. Recovery on the same path had +481 ps.

The top's stage ``6_6_nets`` (``flow/eco_nets_top.tcl``) now also takes
every removal check from an input port whose slack on its first extraction
is under ``ECO_REMOVAL_MARGIN`` = 40 ps, and puts a chain of
``ECO_REMOVAL_BUFFER`` = ``BUFx2_ASAP7_75t_L`` cells in front of the pins
on the same net, one for every ``ECO_REMOVAL_STEP`` = 10 ps begun of the
shortfall (the cell's delay into one register pin at FF; 17 to 22 ps at
SS). The margin covers the difference between the two port references.
The chain is placed at the mean of the pins; only new cells are legalized
and only the nets on them and their neighbours routed again, as for the
stage's repeaters.

A trial of the selection and the insertion on the fourth run's final top
(without routing) found the two pins at 17.26 ps and gave them two cells.
The first run of the stage stopped at once: the registers' names hold
brackets that the database writes escaped, so the pins are now kept as the
timer's objects (commit fc0ae61). The step was first 20 ps, the cell's
delay at SS; the trial showed 9.1 to 10.4 ps a cell at FF, so the step
became 10 ps (commit a0bc148), and the stage was run again.

2. Steps
========

``closing9/steps.txt`` and ``closing9/progress.log`` are the run's own
lists.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     261 s (stages up to date; view compare run again)
build_top        pass     628 s (final stage and GDS; stage 6_6_nets,
                          1,217 s, ran before the run from the same commit's
                          inputs and was taken from its stamp)
check_scan_top   pass     50 s
scan_shift       pass     456 s, SCAN PASS
signoff_part     pass     4,191 s, SIGNOFF PASS, 28 checks passed
check_part       pass     8 s
check_scan       pass     22 s
flat_timing      pass     4,273 s, FLAT TIMING PASS (section 4)
views_top        pass     4,808 s (three corners, two at a time)
readback_top     pass     33 s, READBACK PASS at SS and FF
view_compare_top pass     1,868 s, VIEW COMPARE PASS
shift_power      pass     4,083 s, SHIFT POWER PASS
xprop            pass     2 s, XPROP PASS
mbist_chip       pass     5,307 s, MBIST PASS
signoff_top      pass     10,293 s, SIGNOFF PASS, 29 checks passed
ir_split         pass     0 s, IR SPLIT PASS
total                     11,182 s
================ ======== =================================================

3. Partition and top build
==========================

The partition's stages, GDS and views were those of the second closing run,
and its sign-off gave the same figures as in the three closing runs before
(``closing9/ec_part_signoff.log``):

.. code-block:: text

   SIGNOFF PASS ec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps and hold +12.1 ps, mutants 28 of 30 and 20 of 20
(control, survivors 15 and 27 as before).

The top's stage ``6_6_nets`` (``closing9/ec_top_6_6_nets.txt``, 1,217 s)
put the three repeaters of the fourth run on the reset net into
``u_part3``, moved the eight end latches as before, and put two cells in
front of the synchronizer:

.. code-block:: text

   6_6_nets: removal 20.56 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN u_core_reset.release_n[1]$_DFF_PN0_/RESETN on net2415, from a port
   6_6_nets: 2 BUFx2_ASAP7_75t_L in front of u_core_reset.release_n[0]$_DFF_PN0_/RESETN u_core_reset.release_n[1]$_DFF_PN0_/RESETN
   6_6_nets: 5 repeaters, 8 end latches moved; 130 nets to route again
   6_6_nets after: setup 22.70 ps, hold 6.56 ps, 0 pins over their slew limit
   6_6_nets: removal 25.22 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN after
   6_6_nets: removal 25.29 ps at u_core_reset.release_n[1]$_DFF_PN0_/RESETN after

Detailed routing of the 130 nets ended with 0 violations. The removal
after the stage, +25.2 ps at FF (``closing9/ec_top_6_6_nets_removal.rpt``),
is under the 40 ps margin: the shortfall was measured before the stage's
repeaters took load off the reset net's first buffers, which made the path
faster at FF. At SS the final stage reads the asynchronous group's hold at
+48.79 ps and its recovery at +442.53 ps
(``closing9/ec_top_6_final_summary.txt``); setup +22.70 ps at SS and hold
+6.56 ps at FF. The balance (``closing9/ec_top_6_final_balance.rpt``) is
that of the fourth run: end latches at 575.0 ps against the top registers'
mean of 599.2 ps.

4. Flat timing
==============

``make flat-timing`` (``closing9/flat_timing.txt``, 4,273 s) passed:

.. code-block:: text

   FLAT TIMING PASS

The removal at ``u_core_reset.release_n[0]`` reads +23.74 ps at SS in
capture and shift mode (``closing9/flat_capture_ss_release_n.txt``;
-10.20 ps in the fourth run) and +20.13 ps at FF (+1.33 ps). Setup meets in
every mode (+22.88 ps at SS), hold at FF is +6.56 ps (``ctx_wr_data[30]``),
and every count of unannotated and partly annotated nets is zero.

5. Top sign-off
===============

``signoff run signoff/ec_top.toml -j 8 --record`` started at 05:56 UTC,
once the top's GDS was written (``closing9/ec_top_signoff.log``):

.. code-block:: text

   SIGNOFF PASS ec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed, with no pending row for the top:

* slack: 90 of 90 items; setup +23.0 ps at SS and hold +6.6 ps at FF
  (``runs/signoff.csv``).
* clocks: 44 of 44 items; port skew 32.3 ps at SS against 58.8 ps (the
  eight ``scan_out`` end latches, as in the fourth run); the slowest clock
  pin's edge is 57.4 ps at TT against 60 ps, at the end latches.
* equiv, rtl, lvs, drc, routing, grid, placement, macros, crossings,
  parasitics, electrical, corners, constrained, exceptions, sdc, levels and
  goals pass; power 189.37 mW at TT on the CABAC workload, IR 1.65% (VDD)
  and 1.78% (VSS) against 1.8%.
* mutants: 28 of 30 and 19 of 20 (control), the survivors 23, 29 and 107 of
  the fourth run, argued in ``mutants.rst``.

The whole hierarchy counts 210,046 cells in sign-off's figures.

6. Own checks
=============

* ``make view-compare-top`` (``closing9/view_compare_top.txt``): VIEW
  COMPARE PASS, every row that a corner serves at least 2.8 ps on the safe
  side; ``make readback-top`` (``closing9/readback_top.txt``): READBACK PASS
  at SS and FF.
* ``make mbist-chip`` (``closing9/mbist_chip.txt``): MBIST PASS on the
  chip's final netlists, all 23 SRAMs, stuck bits reported at their SRAMs.
* ``make shift-power`` (``closing9/shift_power.txt``): SHIFT POWER PASS;
  the CABAC workload is the heavier load at every level (shift over
  workload 0.541 at the chip, 0.504 at the partition, 0.765 at the top).
* ``tools/ir_split.py`` (``closing9/ir_split.txt``): IR SPLIT PASS; at 1.25
  times the heavier load the top drops 2.056% and 2.231% against its share
  of 2.25%, the partition 0.569% and 0.689% against 0.75%, and the sums
  2.625% and 2.920% against 3%.
* ``make check-scan-top``, ``make scan-shift`` (SCAN PASS),
  ``make check-part``, ``make check-scan`` and ``tests/xprop/run.sh``
  (XPROP PASS) pass.
* ``make handoff``, run beside the sign-off in the same clone once the
  top's views were written: HANDOFF PASS, 31 files.

``signoff run --release`` was not run at the top (a second top sign-off,
about three hours); the partition's last ``--release`` run is that of the
second closing run (``ec_signoff6.rst``).

7. Next steps
=============

* ``make signoff`` whole from an empty folder, which needs about seven
  hours, more than a working session; every result of this run comes from
  committed files through the stamps, but the partition's stages were built
  in an earlier session.
* ``signoff run --release`` at both levels on the landing commit.
* The end latches' clock edge (57.4 ps at TT against 60 ps) leaves little
  room.
* The removal chain was sized from the slack before the stage's repeaters;
  measured after them it leaves +25.2 ps at FF in the flow, under the 40 ps
  margin that the stage aims at, and +20.13 ps in flat timing.
