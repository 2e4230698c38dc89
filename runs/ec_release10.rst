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
the lock check ran at both levels. ``make handoff`` follows in the same
clone and writes ``build/handoff``.

1. Partition
============

The partition was rebuilt in 4,067 s, slower than the sixth closing run
(3,224 s) because other work shared the machine. Its release run passed
(``release10/ec_part_release.log``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ``runs/signoff.csv``: 53,880 cells, a die of
20,854 um2, setup +22.8 ps, hold +12.1 ps and 41.40 mW.

2. Top and hand-off
===================

The top's release run and ``make handoff`` had not ended when this record
was written.
