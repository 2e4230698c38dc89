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

3. Third build
==============

The mutant check of the third build's sign-off runs caught 27 of 30 and 19 of
20 control mutants in the partition, and 28 of 30 and 16 of 20 in the top,
which passes at both levels. The bench then gained a test for every survivor
whose change reaches a port under legal input. The survivors and their answers
are listed below, with the mutant's number in the check's table. Those without
a test are explained in section 3.1.

======= ===== ====================================================== ==========================================================
level   no.   change                                                 answer
======= ===== ====================================================== ==========================================================
ec_part 3     ``se_sched`` level check of lane 3 lost                clipped levels issued under a held output (``cavlc``)
ec_part 96    ``se_sched`` ``level_error`` never set (control)       the same test
ec_part 15    ``coef_buf`` ``block_word[3]`` stuck at 0 in           no test, only coefficients beyond ``ncoef`` change it
              ``high_need``
ec_part 27    ``hdr_fifo`` SRAM write enable stuck at 1              no test, it writes only words already read
ec_top  95    ``se_sched`` load of ``beat_term_needed`` inverted     a last slice of one skipped macroblock (``cabac_mix``)
              (control)
ec_top  96    ``blk_scan`` ``scan_done`` without ``scan_valid``      core resets at idle between one-block slices (``resets``)
              (control)
ec_top  102   ``syn_in`` takes kind 0 as known (control)             kinds 0 and 8 inside a slice in every partition (``regs``)
ec_top  23    ``mbist_march`` ``op_addr`` bit 4 inverted             no test, it changes the address order only
ec_top  29    merger buffer 0 enabled whenever MBIST selects it      no test, it adds idle accesses during MBIST
ec_top  107   ``se_sched`` record FIFO writes lane 1 on one-record   no test, it writes a free slot that is written again
              pushes (control)                                       before it is read
======= ===== ====================================================== ==========================================================

The scheduler checks each level of a block against level_prefix 15 when it
issues the level, and the VLC engine checks the same record again some cycles
later. Both raise ``ctl_error``, so the lost scheduler check changes only the
cycle in which the flag rises, which the earlier runs could not see. The new
case ``cavlc_held`` holds the output from reset and places a block of 5000, 2,
2 and 2 behind 334 ELEM beats of long pairs, where partition 0's scheduler
stops once the merger, the output FIFO and its record FIFO are full. The
scheduler has then issued the block, but the engines have not coded it, and
STATUS must show the error before the output is released. Both survivors leave
the flag low until the release. Lead counts of 330 to 337 beats all catch
them, and the case uses 334. The count is tied to the depth of these buffers
and must be found again if one of them changes.

A CABAC slice whose only element before the terminate bin is one skip flag
lets the terminate bin and END leave the header FIFO in consecutive cycles,
because both wait behind the context initialization, and the coder's job
queue then takes both at once. With the inverted load, END kept the flag
from before the terminate bin and coded a second terminate bin. Each
partition of ``cabac_mix`` now ends with such a slice.

A core reset leaves the scanner's last block end in place. With ``scan_done``
raised while idle, the first cycles after the reset release that end, and a
block that ended at words 1 to 34 of the coefficient buffer leaves no room
for the next, so the partition stops. The ``resets`` run now sends a
one-block slice to every partition after a core reset at idle, twice.

``regs`` sent unknown kinds only outside slices, where the mutant, which
takes a kind-0 beat as END, codes nothing. Kinds 0 and 8 inside a slice must
be dropped without ending it, and the mutant split the slice in two.

3.1 Survivors that no port shows
--------------------------------

The coefficient buffer's ``high_need`` with ``block_word[3]`` stuck at 0 can
only differ for the last beat of a block with more than 32 coefficients,
when its upper half lies wholly beyond ``ncoef``. It then writes that half
only if it holds a nonzero coefficient, and Vsetin-EC interface, section 4.5,
requires unused places to be zero. For legal input nothing changes.

The header FIFO's SRAM write enable stuck at 1 turns each read into a read
and a write of the same word. The macros read before they write, so the read
data are unchanged, and every stored word is read exactly once before its
slot is written again. MBIST drives its own write enable.

Bit 4 of the march address inverted in partition 1 applies a fixed
permutation to every access of every element, and leaves bit 7, which
selects the context store's half, alone. Each element still reads and writes
every word once, the run takes the same time and ends with the same
contents. The SRAM models' only fault is a stuck read bit, which March C-
finds in any address order. While the sequencer is idle the bit toggles, but
the macros' enables are then low.

Merger buffer 0 with its enable held high while MBIST selects it sees extra
accesses in the cycle before the march and after its last read. The first
repeats the previous run's last operation, which is a read. After power-up,
when that operation is unknown, it may write one word, which the march's
first element then writes again with every other. The later ones read the
last address again. No compare is made on them.

The record FIFO's lane 1 written on a one-record push puts an entry in the
slot just past the new tail. With at most four entries present before a
push, that slot is free, and the next push writes it first. Entries beyond
the count reach the engines only as lanes without valid, which the shared
table and the engines' error and output stages ignore.

4. Check of the new tests
=========================

Each level was checked twice with ``signoff run`` and ``--only
bench,coverage,mutants``, first with the tests in ``cabac_mix``, ``resets``
and ``regs``, then with the held-output case as well. The RTL is frozen, and
both checks drew the same mutants as the third build. The table gives the
mutants caught over all modules and in control.

=================================== ================ ================
run                                 ec_part          ec_top
=================================== ================ ================
third build                         27/30, 19/20     28/30, 16/20
``cabac_mix``, ``resets``, ``regs`` 27/30, 19/20     28/30, 19/20
with ``cavlc_held``                 28/30, 20/20     28/30, 19/20
=================================== ================ ================

Coverage did not change: 99.4% of lines (2,160 of 2,174) and 98.5% of
branches (1,019 of 1,035) in the partition, 99.4% (2,727 of 2,743) and 98.5%
(1,347 of 1,368) in the top. Every bench run passed on the RTL, and with
``--only gatesim`` on both netlists of each level (24 of 24 at each).

The new tests add 6,344 core cycles to the twelve runs, 1.7% of their
384,075. Most of them are in ``cavlc`` (4,641 to 9,654 cycles), then
``resets`` (778), ``regs`` (391) and ``cabac_mix`` (162). At the speed of the
third build's bench runs that is about 0.2 s of simulation at the partition
and 0.3 s at the top. The machine was shared during these checks, so their
own times say little.

Five survivors remain, those of section 3.1: two over all modules in the
partition, and two over all modules and one in control at the top. They are
shown unseen by the reasoning above, not by a proof. The check's proof left
each of them undecided, except the header FIFO's write enable, which changes
the SRAM's pins at once and so was not proved equivalent. The held-output
test covers partition 0 and the fourth lane only, so a lost level check in
another partition or lane would survive at the top, where each mutant sits
in one partition.

5. After the partition's area changes
=====================================

The area recovery of release 1.1 changed the RTL of both levels
(``ec_part_area.rst``, ``vlc_partition.rst``), and with it the draw. The CI
run of the frozen commit 588653d (``signoff run --only
lock,design,bench,mutants`` on the partition and with coverage on the top)
gave the figures below.

=================================== ================ ================
run                                 ec_part          ec_top
=================================== ================ ================
CI run of commit 588653d            27/30, 20/20     27/30, 19/20
=================================== ================ ================

The survivors are listed below with the section 3.1 survivor each one
repeats, if any.

======= ===== ====================================================== ==========================================================
level   no.   change                                                 answer
======= ===== ====================================================== ==========================================================
ec_part 16    ``coef_buf`` ``block_word[3]`` stuck at 0 in           as survivor 15 of section 3.1
              ``high_need``
ec_part 26    ``hdr_fifo`` SRAM write enable stuck at 1              as survivor 27 of section 3.1
ec_part 6     ``mbist_engine`` ``bist_fail[0]`` stuck at 0 in its    needs a test: a stuck bit in the coefficient buffer
              hold, so the coefficient buffer's flag is lost after
              its first cycle
ec_top  23    ``mbist_march`` ``op_addr`` bit 4 inverted             as survivor 23 of section 3.1
ec_top  28    merger buffer 0 enabled whenever MBIST selects it      as survivor 29 of section 3.1
ec_top  107   ``se_sched`` record FIFO writes lane 1 on one-record   as survivor 107 of section 3.1
              pushes (control)
ec_top  6     ``cabac_bin`` ``unary_ones == 0`` stuck at 0 in the    no test, the saturating branch is never taken
              decrement of ``unary_ones``
======= ===== ====================================================== ==========================================================

Partition survivor 6 is a real escape. The bench's stuck bits reach only the
neighbour row, the context store and the output FIFO, so the coefficient
buffer's fail flag is never set and its hold never tested. A form of the
change that passed the flags through one-bit ``mbist_compare`` instances
killed it, but it was reverted, because a survivor calls for a better test
and not for another design. The test, a stuck bit in the coefficient buffer
and in the header FIFO, is not added, because the bench is locked for the
recovery.

Top survivor 6 removes the saturation of ``unary_ones`` at 0 in the unary
phase of ``cabac_bin``. Every load of the phase sets ``unary_left`` to
``unary_ones`` + 1 (a coefficient's level below 15, an MVD below the
cut-off, or an MVD of 0 with no ones), or to the same value when both
saturate at 14 or 9. The phase advances only while ``unary_left`` is above 1,
so ``unary_ones`` is at least 1 at every advance and the saturating branch is
never taken. The mutant therefore changes no state. This is argued from the
RTL, not proved. The survivor did not appear in the closing runs of release
1.0, whose draw was another.

Coverage of the top in the same run is 99.41% of lines (2,714 of 2,730) and
98.46% of branches (1,339 of 1,360).

6. The coder's error flag
=========================

The arithmetic coder's error register in ``cabac_arith`` with its reset
condition inverted (``if (!(rst))`` for ``if (rst)``) clears the flag in
every cycle out of reset, so the coder never raises ``ctl_error``. The
mutant is not in the sign-off draw. The bench of commit e54c621 passed all
twelve runs with it (``signoff run --only lock,design,bench`` on
``ec_part``, with the mutant in a copy of the sources, so in every
partition), because no case reached either condition of the flag.

The flag rises for a bin that is not a slice's first while no slice is
open, or when the run of ones that a carry may still change, which is
bitsOutstanding, passes 65,535 (Vsetin-EC interface, section 4.9). The first
condition is not reached from the ports: ``se_sched`` drops a CELEM before
CSTART or after the terminate bin of 1 and raises the flag itself, and its
reset and the coder's are copies of the same synchronized reset. This is argued from
the RTL, not proved. The second is the new case ``outstanding``, generated by
``tools/gen_cases.py`` and run last in ``cabac_mix`` at both levels, with no
input gaps and the output never stalled. From codILow 0 and codIRange 510
at CSTART, eight bypass bins of 1 take codILow to 2, and each further bypass
1 keeps it there and adds one outstanding bit. Partition 1 stops at 65,535
outstanding bits, where its error flag must stay clear and its 8,195 bytes
are compared. Partitions 0, 2 and 3 go to 65,536, where their flags must be
set. Those slices are not compared, and the CABAC slice after each must be
exact. ``tests/test_model.py`` holds the case to its generator, counts the
outstanding bits of every partition's first slice with the model's encoder,
and parses partition 1's bytes against its bins.

At the partition's sign-off only ``u_part0`` holds a mutant, and it goes
beyond the limit. At the top a mutant sits in one partition. A mutant of the
flag in ``u_part1``, the partition held at the limit, is not caught by this
case; the bench has no case that takes partition 1 beyond the limit.

With the case, the same mutant (in every partition, since the copy's module
changed) fails the ``cabac_mix`` run: "STATUS 0x00000000: error bits at the
end of case tests/cases/outstanding, expected 1101" at cycle 118,211, and the
other eleven runs pass. Without it, every run passes. The case adds 69,422
core cycles to ``cabac_mix`` (47,252 to 116,674), whose run grew from 56 us
to 137 us of simulated time and from 5.9 s to 11.0 s at the partition. The
model test was seen to fail once on a bad input: with the generator's limit
set to 65,534, the committed files no longer match it.

``.ci/run`` on a clean clone of b3a4e00 with an empty HOME passed its 12
steps in 900 s. Its mutant checks drew the same mutants as before, which do
not include this one, and caught 27 of 30 and 20 of 20 control mutants in
the partition and 27 of 30 and 19 of 20 in the top, with the survivors of
the pending row ``mutant-survivors``: ec_part 6, 16 and 27, ec_top 6, 23,
28 and 106. Coverage of the top was 99.416% of lines (2,722 of 2,738) and
98.465% of branches (1,347 of 1,368).
