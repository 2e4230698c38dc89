.. ============================================================================
.. ec_signoff10.rst  Sixth closing run of both levels, from an empty folder
.. ============================================================================

======================================================
Sixth closing run of both levels, from an empty folder
======================================================

``make signoff SIGNOFF_RECORD=--record`` was started at 14:20 UTC in a new
clone of the repository at commit 2d71d70 with an empty build folder, the
first whole run of the Makefile's sign-off from nothing. No design, flow or
constraint file changed since the fifth closing run (``ec_signoff9.rst``,
commit 459d20d); 2d71d70 adds that run's record only. Every stage of both
levels was built in this run: synthesis, floorplan, grid, scan, placement,
stitching, clock tree, global and detailed routing, ECO, the top's stage
``6_6_nets``, final stage, GDS, views and both sign-off runs.

The machine was faster than in the earlier closing runs: the partition took
54 minutes from synthesis to its compared views (about 2 h 25 min before),
and the whole run took 13,502 s (3 h 45 min), ending at 18:05 UTC. Every
step passed.

1. Steps
========

``closing10/steps.txt`` and ``closing10/progress.log`` are the run's own
lists, and ``closing10/stage_times.txt`` gives each stage's time.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     3,224 s (synthesis to GDS, views and view compare)
signoff_part     pass     1,602 s, SIGNOFF PASS, 27 checks passed
check_part       pass     4 s
check_scan       pass     9 s
build_top        pass     4,795 s (synthesis to GDS; route 1,951 s, ECO
                          1,457 s, ``6_6_nets`` 495 s)
check_scan_top   pass     22 s
scan_shift       pass     221 s, SCAN PASS
flat_timing      pass     2,048 s, FLAT TIMING PASS
views_top        pass     2,463 s (three corners, two at a time)
readback_top     pass     18 s, READBACK PASS at SS and FF
view_compare_top pass     1,222 s, VIEW COMPARE PASS
shift_power      pass     2,332 s, SHIFT POWER PASS
xprop            pass     2 s, XPROP PASS
signoff_top      pass     4,921 s, SIGNOFF PASS, 29 checks passed
mbist_chip       pass     3,192 s, MBIST PASS
ir_split         pass     0 s, IR SPLIT PASS
total                     13,502 s
================ ======== =================================================

2. Repeatability
================

The run rebuilt both levels to the same figures as the runs before, which
had taken their stages from builds of earlier sessions through the stamps:

* Partition: 53,880 cells after synthesis, a die of 20,854 um2, the ECO's
  first extraction at setup +22.79 ps and hold +12.13 ps with its goals
  met, and sign-off's twenty figures equal to those in ``runs/signoff.csv``
  (``--record`` wrote them, and the file did not change).
* Top: the ECO's three rounds read as in the third to fifth closing runs
  (setup -28.13 ps and hold +6.57 ps after round 3), and the stage
  ``6_6_nets`` wrote the same lines (``closing10/ec_top_6_6_nets.txt``):

  .. code-block:: text

     6_6_nets: removal 20.56 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN u_core_reset.release_n[1]$_DFF_PN0_/RESETN on net2415, from a port
     6_6_nets: 2 BUFx2_ASAP7_75t_L in front of u_core_reset.release_n[0]$_DFF_PN0_/RESETN u_core_reset.release_n[1]$_DFF_PN0_/RESETN
     6_6_nets after: setup 22.70 ps, hold 6.56 ps, 0 pins over their slew limit

  The final stage's slack summary, its clock balance and the removal report
  after ``6_6_nets`` equal the fifth run's line for line (the summary less
  the timer's warnings about clocks without a common period).

3. Partition sign-off
=====================

``closing10/ec_part_signoff.log``:

.. code-block:: text

   SIGNOFF PASS ec_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads its reference limits beside the repository and found
none beside the new clone ("nothing was compared"), so it was not
applicable in this step; the reference was then put beside the clone, and
``signoff run signoff/ec_part.toml --only lock`` in the same clone passed
(2 of 2 items), as the top's sign-off did in the same run. Setup +22.8 ps,
hold +12.1 ps, mutants 28 of 30 and 20 of 20 (control), survivors 15 and 27
as before.

4. Top sign-off
===============

``signoff run signoff/ec_top.toml -j 8 --record`` started at 16:34 UTC,
once the top's GDS was written (``closing10/ec_top_signoff.log``):

.. code-block:: text

   SIGNOFF PASS ec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same 29 checks passed as in the fifth run, lock among them, with the
same figures: setup +23.0 ps at SS and hold +6.6 ps at FF over 90 of 90
items, 44 of 44 clock items, power 189.37 mW, 15,631 cells after
synthesis and a die of 171,184 um2; mutants 28 of 30 and 19 of 20
(control). ``--record`` wrote its nineteen figures to ``runs/signoff.csv``
and the file did not change.

5. Own checks
=============

* ``make flat-timing`` (``closing10/flat_timing.txt``): FLAT TIMING PASS,
  setup +22.88 ps at SS, hold +6.56 ps at FF, removal at the core reset
  synchronizer +23.74 ps at SS, every crossing net annotated in full.
* ``make readback-top`` (``closing10/readback_top.txt``): READBACK PASS at
  SS and FF; ``make view-compare-top`` (``closing10/view_compare_top.txt``):
  VIEW COMPARE PASS.
* ``make scan-shift`` (``closing10/scan_shift.txt``): SCAN PASS, the longest
  chain 4,510 flops, 22,646 shift cycles; ``make check-scan-top``,
  ``make check-part`` and ``make check-scan`` pass.
* ``make mbist-chip`` (``closing10/mbist_chip.txt``): MBIST PASS on the
  chip's final netlists.
* ``make shift-power`` (``closing10/shift_power.txt``): SHIFT POWER PASS;
  ``tools/ir_split.py`` (``closing10/ir_split.txt``): IR SPLIT PASS.
* ``tests/xprop/run.sh``: XPROP PASS.

``make handoff`` was not run in this clone (it passed on the fifth run's
build, whose stages this run rebuilt to the same figures).

6. What the run leaves open
===========================

* ``signoff run --release`` at the top was not run (a second top sign-off);
  the partition's last ``--release`` run is that of the second closing run
  (``ec_signoff6.rst``).
* The partition's sign-off step counted lock as not applicable, for the
  reason in section 3; lock passed on its own in the same clone.
* The items in ``signoff/pending`` (the VC-1 tables and the mutants argued
  in ``mutants.rst``) and the README's open list stand as before.
