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

The stall count of a threshold follows from the records of the ``vlc_rate``
case: a beat waits one cycle for each shared request after its first. Counted
on the case's records, the thresholds give the stalls below. The 3 and 6 bit
rows were then run on the bench, which gave the same counts.

========== ========================== ============================================
threshold  beats that wait (of 3,003) bench ``vlc_rate``
========== ========================== ============================================
1 bit      132                        not run
2 bits     83                         not run
3 bits     32                         9,009 pairs in 3,066 cycles (979 per engine)
6 bits     12                         9,009 pairs in 3,046 cycles (985 per engine)
12 bits    0                          not run
whole      0                          9,009 pairs in 3,034 cycles (990 per engine)
========== ========================== ============================================

At 2 bits the 2 and 3 bit run_before codes of zerosLeft 3 to 6 become shared,
and the stalls more than double. The 3 bit threshold was kept. It saves about
twice the cells of the 6 bit one (vlc_tables 3,103 against 3,389 cells with
the units kept apart), for 20 more waiting beats. Above 6 bits the saving is
lost in the spread of the logic mapping.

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

The runs below pass on the changed RTL.

============================================================== ====================================================================
run                                                            result
============================================================== ====================================================================
``signoff run signoff/ec_part.toml --only design,bench -j 4``  PASS, 12 runs; bins 987, VLC pairs 2,938 a kcycle
``signoff run signoff/ec_top.toml --only design,bench -j 4``   PASS; bins 987, VLC pairs 2,938 a kcycle
``signoff run signoff/ec_part.toml --only mutants -j 4``       PASS, 28 of 30 and 20 of 20 (control), survivors 15 and 27 as before
``signoff run signoff/ec_top.toml --only coverage -j 4``       PASS, lines 99.417%, branches 98.465%
``signoff run signoff/ec_top.toml --only mutants -j 4``        PASS, 27 of 30 and 19 of 20 (control), survivors 5, 23, 28 and 107
``tests/xprop/run.sh build/xprop``                             XPROP PASS
``python3 -m pytest -q tests``                                 90 passed
============================================================== ====================================================================

The ``cavlc`` run took 9,816 cycles against 9,654 before, because its slices
of every table code in every engine now collide more often. The top's mutant
check caught one mutant fewer than in the closing runs (28 of 30). Its new
survivors 5 and 28 lie in ``cabac_bin`` and ``sram_sp_256x128``, outside the
changed units. Placement, routing and sign-off timing were not run on this
change.
