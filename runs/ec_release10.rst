.. ============================================================================
.. ec_release10.rst  Release bars on a clean rebuild of release 1.0
.. ============================================================================

==============================================
Release bars on a clean rebuild of release 1.0
==============================================

Commit 938051a, release 1.0, was cloned afresh and built from an empty build
folder with ``make signoff SIGNOFF_RECORD=--release``, starting at 22:59 UTC.
The variable passes ``--release`` to both sign-off runs of
``tools/signoff_all.sh``, so each level's sign-off is its release run, with
its own output folder (``build/signoff/ec_part`` and
``build/signoff/ec_top``). The reference limits stood beside the clone, so
the lock check ran at both levels. ``make handoff`` followed in the same
clone and wrote ``build/handoff``.

1. Partition
============

The partition was rebuilt in 4,067 s, slower than the sixth closing run
(3,224 s) because other work shared the machine. Its release run passed
(``release10/ec_part_release.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ``runs/signoff.csv``: 53,880 cells, a die of
20,854 um2, setup +22.8 ps, hold +12.1 ps and 41.40 mW.

2. Top and hand-off
===================

The top was rebuilt in 5,198 s. Its release run, the first at the top,
passed (``release10/ec_top_release.txt``), and so did every own check of
the run (``release10/steps.txt``), ending at 03:13 UTC after 15,244 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        90 of 90 items passed, 3203 s
   PASS  clocks       44 of 44 items passed, 4668 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of ``runs/signoff.csv``: 15,631 cells, setup +23.0
ps at SS, hold +6.6 ps at FF and 189.37 mW. ``make handoff`` on the same
build then collected 31 files (``release10/handoff_manifest.txt``, with the
size and SHA-256 of each):

.. code-block:: text

   HANDOFF PASS: 31 files in build/handoff, commit 938051a

3. Steps
========

The run's own list is given below.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     4,067 s
signoff_part     pass     1,904 s, SIGNOFF PASS with the release bars, 29
check_part       pass     4 s
check_scan       pass     9 s
build_top        pass     5,198 s
check_scan_top   pass     23 s
scan_shift       pass     254 s
flat_timing      pass     2,001 s
views_top        pass     2,397 s
readback_top     pass     14 s
view_compare_top pass     1,030 s
shift_power      pass     2,126 s
xprop            pass     1 s
signoff_top      pass     4,960 s, SIGNOFF PASS with the release bars, 30
mbist_chip       pass     3,701 s
ir_split         pass     0 s
total                     15,244 s
================ ======== =================================================

Release 1.0 therefore passes the release bars at both levels on one clean
build of its commit, and its hand-off is complete.
