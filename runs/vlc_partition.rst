.. ============================================================================
.. vlc_partition.rst  Table partitioning of the VLC tables
.. ============================================================================

====================================
Table partitioning of the VLC tables
====================================

1. Change
=========

The coeff_token and run_before codes longer than 3 bits were moved from the
engines' local tables to the shared total_zeros table, with its collision
stall (specification, section 2.2). The generator writes the local parts, the
shared part and the request decode from one split of the codes. The model is
unchanged, because record order and the bitstream are unchanged.

2. Threshold
============

A beat waits one cycle for each shared request after its first, so the
stall of a threshold follows from the records of the ``vlc_rate`` case.
Counted on its 3,000 element beats, the thresholds give the waits below. The
3 and 6 bit thresholds were also run on the bench, and the cycles that it
measured agree with the counts.

========== =============== ============ ============================================
threshold  beats that wait stall cycles bench ``vlc_rate``
========== =============== ============ ============================================
1 bit      127             132          not run
2 bits     82              83           not run
3 bits     32              32           9,009 pairs in 3,066 cycles (979 per engine)
6 bits     12              12           9,009 pairs in 3,046 cycles (985 per engine)
12 bits    0               0            not run
whole      0               0            9,009 pairs in 3,034 cycles (990 per engine)
========== =============== ============ ============================================

At 2 bits the 2 and 3 bit run_before codes of zerosLeft 3 to 6 become shared,
and the stalls more than double. The 3 and 6 bit thresholds compare as
follows, with cells from the synthesis with the units kept apart.

================================== ============ ============ ============
figure                             3 bits       6 bits       whole tables
================================== ============ ============ ============
``vlc_rate``, pairs per engine     979          985          990
per 1,000 cycles
``vlc_rate``, cycles               3,066        3,046        3,034
``cavlc``, cycles                  9,816        9,739        9,654
vlc_tables, cells                  3,103        3,389        3,631
vlc_engine, cells each             2,857        2,857        2,834
engines and tables, cells          11,674       11,960       12,133
cells saved                        459          173
================================== ============ ============ ============

The threshold is 3 bits. The ``vlc_rate`` case draws its symbols uniformly,
so it shares more codes than coded video, in which the short codes dominate,
and it still meets the goal of 950 pairs per engine. At 6 bits the saving of
173 cells cannot be told from the spread of the logic mapping (section 3).
The 6 bit threshold was run on the bench and reviewed, and it was found
functionally equal to the 3 bit one. It was then reverted.

3. Cells
========

``SYNTH_HIERARCHY=1 make synth-part`` and ``make synth-part``, each in an
empty build folder, gave the counts below.

.. code-block:: text

   unit                                   cells  flops   bufs   invs      area
   ec_part.u_vlc_tables                    3103     42    239    216     295.8
   ec_part.g_engine[0].u_vlc_engine        2857    323    254    264     330.1
   design hierarchy                       56884   8281   5604   5712   10051.7

================== ============= =============
unit               before        after
================== ============= =============
vlc_tables         3,631         3,103
vlc_engine, each   2,834         2,857
engines and tables 12,133        11,674
partition, flat    53,880        52,995
================== ============= =============

The engines' 23 extra cells each are the mapping's spread, since their table
input narrowed from 21 to 9 bits. A flat synthesis of RTL equivalent to the
release, with the generated functions arranged as they are now, gave 53,478
cells, so about 400 of the 885 cells saved in the flat count may be that
spread.

4. Verification
===============

The runs below were repeated on the RTL with the 3 bit threshold, after the
6 bit trial was reverted, and all pass.

=============================================================================== ==============================================================
run                                                                             result
=============================================================================== ==============================================================
``signoff run signoff/ec_part.toml --only design,bench -j 4``                   PASS, design 14 of 14, bench 15 of 15; bins 987, VLC pairs
                                                                                2,938 a kcycle (3 engines)
``signoff run signoff/ec_top.toml --only design,bench,coverage -j 4``           PASS, design 14 of 14, bench 17 of 17; bins 987, VLC pairs
                                                                                2,938 a kcycle; lines 99.417% (2,727 of 2,743), branches
                                                                                98.465% (1,347 of 1,368)
``signoff run signoff/ec_part.toml --only mutants -j 4``                        PASS, 28 of 30 and 20 of 20 (control), survivors 15 and 27
``signoff run signoff/ec_top.toml --only mutants -j 4``                         PASS, 27 of 30 and 19 of 20 (control), survivors 5, 23, 29
                                                                                and 107 (control)
``tests/xprop/run.sh build/xprop``                                              XPROP PASS
``python3 -m pytest -q tests``                                                  120 passed
=============================================================================== ==============================================================

The bench's own lines for the two rates read as follows.

.. code-block:: text

   vlc_rate: partition 0 codes 9009 pairs in 3066 cycles
   FIGURE vlc_pairs_per_kcycle 2938
   FIGURE cabac_bins_per_kcycle 987

The ``cavlc`` run took 9,816 cycles against 9,654 with whole local tables,
because its slices, which code every symbol of every table in every engine,
now collide more often. No coverage point in ``vlc_tables`` or
``vlc_engine`` is left uncovered, and every mutant drawn in these two units
was caught. The partition's survivors are those of the closing runs. The top
caught 27 of 30, one fewer than the 28 of the closing runs. Its survivors 5
(``cabac_bin``) and 29 (``sram_sp_256x128``) lie outside the changed units.

The timing of the shared table was checked with OpenSTA on the flat
synthesized netlist of the partition, with the SS libraries, an ideal clock
of 1,176 ps, 35 ps of uncertainty and no wire load. The worst paths are
listed below.

================================================================= ======== ========
path                                                              arrival  slack
================================================================= ======== ========
``rec_data`` through the request decode to ``shared_request``     419 ps   706 ps
engine stage-1 symbol (``h264_symbol``) to ``shared_result``      587 ps   546 ps
``shared_request`` through the grant multiplexer to               649 ps   484 ps
``shared_result``
================================================================= ======== ========

Placement, routing and sign-off timing were not run on this change.
