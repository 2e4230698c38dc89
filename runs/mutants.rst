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
passed. The partition then caught 24 of 30. Its survivors showed four more
gaps, and the bench gained a test for each.

========================================== ===================================================
survivor                                   test added
========================================== ===================================================
a non-level record raising the error flag  STATUS error bits against each case's error mask
output FIFO and context-store compare      three stuck bits at once, in three SRAM kinds
long output stall                          axis_tready held low for 5,000 cycles in ``mixed``
block levels beyond level_prefix 15        clipped levels in ``cavlc``
========================================== ===================================================

Both levels then caught 27 of 30 (ec_part 318 s, ec_top 998 s), with 19 of 20
and 16 of 20 control mutants.

3. Survivors that no test can see
=================================

An address bit inverted in the march sequencer permutes the address order
without changing what is written and read. A clock enable held on during
MBIST repeats accesses with unchanged data. The scheduler's own check of
block levels beyond level_prefix 15 is repeated by the VLC engine, which
raises the same error flag. The coefficient buffer's space computation with
one bit stuck differs only when coefficients beyond ``ncoef`` are nonzero,
which the interface forbids. The header FIFO's write enable stuck on writes
only words that were already read, because the macros read before they
write. These remain survivors.
