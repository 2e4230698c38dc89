.. ============================================================================
.. mutants.rst  Mutant runs and the tests they called for
.. ============================================================================

=======
Mutants
=======

1. First runs
=============

The bench passed every run on the RTL (``signoff run --only lock,design,bench``
on both levels, bins 987 and VLC pairs 2,971 a kcycle). The mutant check then
caught 23 of 30 mutants over all modules at each level, against the 26 needed.
The control mutants passed. The survivors showed these gaps in the bench.

========================================== ===================================================
survivor                                   test added
========================================== ===================================================
TAP Update-DR to Select-DR-Scan            scans chained without Run-Test/Idle
VC-1 and H.264 table entries               every entry of every typed table coded on every engine
MBIST start edge during a run              a queued start, with both runs timed from STATUS
MBIST start edge detection                 run length checked against the interface's figure
========================================== ===================================================

2. Result
=========

The third run at the top caught 26 of 30 and 15 of 20 control mutants, and
passed. The partition caught 24 of 30 after the same additions. Its survivors
are the block-level level_prefix error, the output FIFO and context-store
compare paths of MBIST, and the header FIFO's SRAM write enable, which no run
yet reaches with a long output stall.

3. Survivors that no test can see
=================================

An address bit inverted in the march sequencer permutes the address order
without changing what is written and read, and a compare bit is only seen with
a fault on that bit. A clock enable held on during MBIST repeats accesses with
unchanged data. These remain survivors.
