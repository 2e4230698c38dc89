.. ============================================================================
.. runs.rst  Table of implementation and verification runs
.. ============================================================================

====
Runs
====

1. Implementation runs
======================

The table below lists the flow runs in order. Slack is setup at the SS corner
with 5% on-chip variation and 10% on the SRAM macros. After placement it rests
on estimated wire parasitics and ideal clocks, and hold is not repaired before
the clock tree. From the clock tree on, hold is given at the FF corner. The
routed figures are the flow's own extraction, not sign-off's.

======== ========== ============ ========== =========== ========== ========== ===================================== ==========================
level    stage      WNS (ps)     TNS (ns)   hold (ps)   overflow   DRC        area                                  record
======== ========== ============ ========== =========== ========== ========== ===================================== ==========================
ec_part  place      -261         -23.1      +16         not run    not run    10,428 um2 die area, 52,827 cells      `ec_part_place.rst`
ec_part  place      -175         -37.2      +23         not run    not run    10,399 um2, after flow changes         `ec_part_place.rst`
ec_part  place      +85          0          -14         not run    not run    7,398 um2 cells, core 19,442 um2      `ec_part_place.rst`
ec_part  cts        +4.3         0          +9.2 (FF)   not run    not run    both corners repaired                 `ec_part_route.rst`
ec_part  grt        -5.2         -0.028     +9 (FF)     0          not run    25.8% of routing resources used       `ec_part_route.rst`
ec_part  route      -0.6         -0.0013    -3.1 (FF)   0          0          10,824 um2 design area, filled        `ec_part_route.rst`
ec_part  cts        +47.2        0          +17.8 (FF)  not run    not run    margins 20 ps                         `ec_part_signoff2.rst`
ec_part  grt        +24.5        0          +14.4 (FF)  0          not run    26.1% of routing resources used       `ec_part_signoff2.rst`
ec_part  route      +45.2        0          +7.5 (FF)   0          0          11,252 um2, 61,282 cells              `ec_part_signoff2.rst`
ec_part  place      +41.3        0          -13.5       not run    not run    word-by-word synthesis, 52,236 cells  `ec_part_signoff2.rst`
ec_part  cts        +26.1        0          +17.9 (FF)  not run    not run    SRAM leaf buffers                     `ec_part_signoff2.rst`
ec_part  grt        +21.1        0          +12.9 (FF)  0          not run    26.1% of routing resources used       `ec_part_signoff2.rst`
ec_part  route      +31.9        0          +6.9 (FF)   0          0          11,046 um2, 59,434 cells; sign-off    `ec_part_signoff2.rst`
ec_top   place      -1,647       -8.2       +36         not run    not run    753 x 226 um die                      `ec_top_place.rst`
ec_top   place      -957         -1.1       +37         not run    not run    753 x 226 um die                      `ec_top_place.rst`
ec_top   place      -81          -0.15      +36         not run    not run    753 x 226 um die                      `ec_top_place.rst`
ec_top   grt        -51.5        -0.119     -14.5 (FF)  0          not run    flow mode, routed partition views     `ec_top_route.rst`
ec_top   route      -77.8        -0.396     -59.4 (FF)  0          0          90,358 um2, 22,854 cells              `ec_top_route.rst`
ec_part  cts        +30.7        0          +17.7 (FF)  not run    not run    third build, 52,404 cells synthesized  `ec_signoff3.rst`
ec_part  grt        +17.8        0          +13.4 (FF)  0          not run    26.0% of routing resources used       `ec_signoff3.rst`
ec_part  route      +30.2        0          +4.3 (FF)   0          0          before the ECO                        `ec_signoff3.rst`
ec_part  eco        +30.2        0          +8.8 (FF)   0          0          2 rounds, 59,772 cells; sign-off      `ec_signoff3.rst`
ec_top   cts        +2.0         0          +9.4 (FF)   not run    not run    third build, denser grid              `ec_signoff3.rst`
ec_top   grt        -26.4        -0.241     +18.7 (FF)  0          not run    4.7% of routing resources used        `ec_signoff3.rst`
ec_top   route      +3.5         0          +5.5 (FF)   0          0          before the ECO, 8 slew misses         `ec_signoff3.rst`
ec_top   eco        +26.6        0          +10.2 (FF)  0          0          3 rounds, 22,157 cells; sign-off      `ec_signoff3.rst`
ec_part  place      +60.1        0          -12.6       not run    not run    closing build, 53,880 cells synth.    `ec_signoff4.rst`
ec_part  cts        +9.1         0          +18.1 (FF)  not run    not run    176.7 x 118.0 um die                  `ec_signoff4.rst`
ec_part  grt        +17.8        0          +13.2 (FF)  0          not run    26.1% of routing resources used       `ec_signoff4.rst`
ec_part  route      +22.8        0          +12.1 (FF)  0          0          the ECO found its goals met           `ec_signoff4.rst`
ec_part  eco        +22.8        0          +12.1 (FF)  0          0          61,568 cells, 11,314 um2; sign-off    `ec_signoff4.rst`
ec_top   cts        -10.5        not read   -21.2 (FF)  not run    not run    closing build, 756.9 x 226.2 um die   `ec_signoff4.rst`
ec_top   grt        +11.9        0          +13.4 (FF)  0          not run    4.9% of routing resources used        `ec_signoff4.rst`
ec_top   route      +21.8        0          -24.6 (FF)  0          0          ECO stopped in incremental routing    `ec_signoff4.rst`
ec_top   cts        -49.1        -0.059     +16.0 (FF)  not run    not run    second closing run, scan_out moved    `ec_signoff6.rst`
ec_top   grt        -95.4        -0.776     +12.3 (FF)  0          not run    second closing run                    `ec_signoff6.rst`
ec_part  place      +65.7        0          -13.3       not run    not run    area recovery, with select copies     `ec_part_area.rst`
ec_part  place      +68.4        0          -11.6       not run    not run    without copies, 52,432 cells synth.   `ec_part_area.rst`
ec_part  place      +131.1       0          -10.3       not run    not run    release RTL, no ABC buffer step       `ec_part_area.rst`
ec_top   place      -370.2       -32.7      +33.2       not run    not run    same, no setup repair in placement    `ec_part_area.rst`
ec_top   place      -103.1       -1.98      +36.8       not run    not run    release 1.0 rebuilt, its own scripts  `ec_part_area.rst`
ec_top   place      +11.1        0          +33.3       not run    not run    release RTL, setup repair in place    `ec_part_area.rst`
ec_part  place      +127.0       0          -13.2       not run    not run    1.1 freeze, 47,546 cells synth.       `ec_part_area.rst`
ec_top   place      +12.0        0          +33.3       not run    not run    1.1 freeze, 732.5 x 222.3 um die      `ec_part_area.rst`
ec_part  grt        +47.4        0          +12.2 (FF)  0          not run    release 1.1, 26.6% used               `ec_release11.rst`
ec_part  final      +49.5        0          +11.3 (FF)  0          0          release 1.1, utilization 52.1%        `ec_release11.rst`
ec_top   grt        +10.9        0          -23.9 (FF)  0          not run    release 1.1, M7 power at 2.7 um       `ec_release11.rst`
ec_top   eco        +3.6         0          +7.3 (FF)   0          0          release 1.1, three rounds             `ec_release11.rst`
ec_top   nets       -13.4        -0.013     +7.4 (FF)   0          0          repeaters slow the reset to u_part3   `ec_release11.rst`
ec_top   nets       +8.0         0          +7.4 (FF)   0          0          spans skipped, removal +42.3 ps       `ec_release11.rst`
ec_part  cts        +93.6        0          not read    not run    not run    1.1 freeze                            `ec_part_area.rst`
ec_part  grt        +47.4        0          +12.2 (FF)  0          not run    1.1 freeze, 26.6% of resources used   `ec_part_area.rst`
ec_part  place      +126.4       0          -10.7       not run    not run    RTL repairs, 47,260 cells synth.      `ec_signoff11.rst`
ec_part  grt        +18.9        0          +13.0 (FF)  0          not run    RTL repairs, 26.6% used               `ec_signoff11.rst`
ec_part  final      +64.0        0          +7.3 (FF)   0          1 -> 0     RTL repairs, one net routed again     `ec_signoff11.rst`
ec_top   grt        +7.1         0          +4.7 (FF)   0          not run    RTL repairs, 5.3% used                `ec_signoff11.rst`
ec_top   route      not read     not read   not read    0          1          RTL repairs, M3 VSS to net2821        `ec_signoff11.rst`
ec_top   eco        -2.9         not read   -27.6 (FF)  GRT-0232   not run    RTL repairs, 499 hold buffers, failed `ec_signoff11.rst`
ec_top   eco        -38.5        not read   +1.9 (FF)   0          1          trial, one more pad, 167 hold buffers `ec_signoff11.rst`
ec_top   eco        -37.8        not read   +5.0 (FF)   0          1          second run, goal 12 ps late, 2 rounds `ec_signoff12.rst`
ec_top   nets       +12.7        not read   +4.5 (FF)   0          1          port buffer moved, removal chains     `ec_signoff12.rst`
ec_top   final      +12.7        not read   +4.5 (FF)   0          1 -> 0     flop moved off a strap (366e54e)      `ec_signoff13.rst`
ec_top   final      +13.4        not read   +5.0 (FF)   0          0          end latch clock buffer (8b568f8)      `ec_signoff13.rst`
======== ========== ============ ========== =========== ========== ========== ===================================== ==========================

2. Verification runs
====================

The sign-off tool's function checks were run as listed below.

=================================================== ======================================================= ==========================
run                                                 result                                                  record
=================================================== ======================================================= ==========================
``signoff run ec_top --only lock,design,bench``     PASS, bins 987, VLC pairs 2,971 a kcycle                ``mutants.rst``
``signoff run ec_top --only coverage``              PASS                                                    ``mutants.rst``
``signoff run ec_top --only mutants`` (first)       ERROR, the baseline failed on the RTL as Yosys reads it ``yosys_view.rst``
``signoff run ec_top --only mutants`` (second)      FAIL, 23 of 30 caught (at least 26)                     ``mutants.rst``
``signoff run ec_part --only mutants``              FAIL, 23 of 30, then 24 of 30 after the bench additions ``mutants.rst``
``signoff run ec_top --only mutants`` (third)       PASS, 26 of 30 and 15 of 20 (control)                   ``mutants.rst``
``signoff run ec_part --only mutants`` (third)      PASS, 27 of 30 and 19 of 20 (control)                   ``mutants.rst``
``signoff run ec_top --only mutants`` (fourth)      PASS, 27 of 30 and 16 of 20 (control)                   ``mutants.rst``
``signoff run ec_part --early``, ``ec_top --early`` PARTIAL, every judged check passing                     ``runs.rst``
``signoff run ec_part`` (whole, routed partition)   stopped after 17 checks; structure, crossings and slack ``ec_part_signoff1.rst``
                                                    failed, 14 passed
``signoff run ec_part`` (whole, second build)       OPEN, 28 passed, rtl open                               ``ec_part_signoff2.rst``
``signoff run ec_top`` (whole, first top)           FAIL, 20 passed; ir, drc, record failed                 ``ec_top_signoff1.rst``
``signoff run ec_part`` (whole, third build)        OPEN, 28 passed, rtl open                               ``ec_signoff3.rst``
``signoff run ec_top --record`` (whole, third)      22 passed; slack, clocks, electrical failed on stale    ``ec_signoff3.rst``
                                                    pending rows only; equiv, rtl, levels open
``signoff run ec_top`` (whole, third, again)        OPEN, 26 passed; equiv, rtl, levels open                ``ec_signoff3.rst``

rtl check probes, unplaced partition (9 runs)       synthesis steps one at a time: registers kept apart,    ``ec_signoff4.rst``
                                                    hidden block names, -nordff, word wires, -keepdc; the
                                                    last pairs 8,273 of 8,273 registers
``--only equiv,rtl``, stitched top, new chain order PASS both, 2,469 of 2,469 macro inputs                  ``ec_signoff4.rst``
``signoff run ec_part`` mutants with the new tests  PASS, 28 of 30 and 20 of 20 (control); coverage         ``mutants.rst``
                                                    unchanged
``signoff run ec_top`` mutants with the new tests   PASS, 28 of 30 and 19 of 20 (control); coverage         ``mutants.rst``
                                                    unchanged
``tools/mbist_chip.sh`` on the third build          FAIL: March C- passes on all 23 SRAMs and stuck bits    ``mbist_chip.rst``
                                                    are reported at their SRAMs; the pass run's coding
                                                    after MBIST reads X in Icarus
``tools/flat_timing.py``, third build, joined SPEF  FAIL: hold met (+8.80 ps at FF); setup misses at SS in  ``flat_timing.rst``
                                                    capture (-54.49 ps) and func (-8.87 ps)
``tools/view_compare.py`` on the third build        FAIL on the old views (46 misses), PASS on the new      ``ec_part_views.rst``
ECO fallback, full reroute of a partition copy      0 violations, setup +27.1 ps, hold +8.8 ps, 50 minutes  ``eco_fallback.rst``
``make signoff`` from a clean clone of c165a6e      see the record                                          ``ec_signoff4.rst``
``signoff run ec_part`` (whole, closing build)      SIGNOFF PASS, 27 passed                                 ``ec_signoff4.rst``
Top ECO with clock balance, closing build copy      goals met in 3 rounds: setup +16.76 ps, hold +6.26 ps,  ``ec_top_balance.rst``
                                                    142 hold buffers; flat timing PASS (func, capture)
``make signoff`` from a clean clone of 79edbf6      see the record                                          ``ec_signoff5.rst``
``signoff run ec_part`` (whole, closing run)        SIGNOFF PASS, 28 passed                                 ``ec_signoff5.rst``
``signoff run ec_top --record`` (closing run)       SIGNOFF FAIL, 28 passed; clocks failed (port skew       ``ec_signoff5.rst``
                                                    127.4 ps at the scan-out lockup latches)
``tools/mbist_chip.sh``, closing run, power-up      MBIST PASS: pass, stuck and stuck_top runs              ``mbist_chip.rst``
sweep
``make signoff`` at 00c92f0 (second closing run)    stopped by the session's end in the top's build         ``ec_signoff6.rst``
``signoff run ec_part`` (whole, second closing run) SIGNOFF PASS, 28 passed                                 ``ec_signoff6.rst``
``signoff run ec_part --release`` (second closing   SIGNOFF PASS, 29 passed                                 ``ec_signoff6.rst``
run)
Top global routing up to its hold repair, by hand   hold to axis_tdest[0] -52.0 ps at FF, its clock pin     ``ec_signoff7.rst``
on the second closing run's tree-step database      at 456.0 ps (326.5 ps routed); the repair's 52
                                                    buffers stop at 11.6 ps
``make signoff`` at 48c0717 (third closing run)     see the record                                          ``ec_signoff7.rst``
``signoff run ec_part`` (whole, third closing run)  SIGNOFF PASS, 28 passed                                 ``ec_signoff7.rst``
``signoff run ec_top --record`` (third closing      17 checks passed, then stopped in its timing checks     ``ec_signoff7.rst``
run)                                                for the landing
Top ECO database, core_rst_n to u_part3, by hand    -41.3 ps at SS with the flow's constraints (ECO:        ``ec_signoff7.rst``
                                                    -28.13 ps); two wire buffers about 110 um apart
``signoff run ec_top --only timing`` on the third   slack FAIL: -28.3 ps, capture mode at SS, core_rst_n    ``ec_signoff8.rst``
closing run's final top                             to u_part3; clocks OPEN: port skew 75.0 ps at SS at
                                                    the scan-out end latches (limit 58.8 ps); parasitics,
                                                    electrical, corners, constrained, exceptions, sdc pass
Third closing run's top ECO database: the reset     routes unchanged (the incremental global route          ``ec_signoff8.rst``
nets rerouted with signal layers M5 to M7 only      rerouted 0 nets); setup -28.13 to -27.16 ps
Stage 6_6_nets on the third closing run's top ECO   setup -28.13 to +22.69 ps, hold +6.57 to +6.33 ps at    ``ec_signoff8.rst``
database (trial)                                    SS/FF; end latches 617.2 to 575.0 ps at SS
``make view-compare-top`` on the third closing      VIEW COMPARE PASS; every row that a corner serves at    ``ec_signoff8.rst``
run's views                                         least 3.0 ps on the safe side (1,824 s)
``make scan-shift`` on the third closing run's      SCAN FAIL (a comment read as a simulator directive);    ``ec_signoff8.rst``
netlists                                            after the fix SCAN PASS, chains of 4,504 to 4,510 flops
``make signoff`` at 19ff69f (fourth closing run)    see the record                                          ``ec_signoff8.rst``
``signoff run ec_part`` (whole, fourth closing run) SIGNOFF PASS, 28 passed                                 ``ec_signoff8.rst``
``signoff run ec_top --record`` (fourth closing     SIGNOFF FAIL, 28 passed; clocks failed only on its      ``ec_signoff8.rst``
run)                                                stale pending row (port skew 32.3 ps, limit 58.8 ps)
``make flat-timing`` (fourth closing run)           FAIL: removal -10.20 ps at SS (capture, shift) at the   ``ec_signoff8.rst``
                                                    core reset synchronizer; setup +22.88 ps, hold at FF
                                                    +1.33 ps
Stage 6_6_nets with the removal chain, fifth        2 BUFx2 cells at the core reset synchronizer;           ``ec_signoff9.rst``
closing run (a0bc148)                               removal +25.2 ps (FF) after, setup +22.70 ps, hold
                                                    +6.56 ps
``make flat-timing`` (fifth closing run)            FLAT TIMING PASS: removal +23.74 ps (SS), +20.13 ps     ``ec_signoff9.rst``
                                                    (FF) at the core reset synchronizer
``signoff run ec_part`` (whole, fifth closing run)  SIGNOFF PASS, 28 passed                                 ``ec_signoff9.rst``
``signoff run ec_top --record`` (fifth closing      SIGNOFF PASS, 29 passed; setup +23.0 ps (SS), hold      ``ec_signoff9.rst``
run, 459d20d)                                       +6.6 ps (FF), port skew 32.3 ps
``make signoff`` at 459d20d (fifth closing run)     every step passes, 11,182 s (stages reused by           ``ec_signoff9.rst``
                                                    stamp)
``make signoff`` at 2d71d70 from an empty build     every step passes, 13,502 s; both levels rebuilt to     ``ec_signoff10.rst``
folder (sixth closing run)                          the fifth run's figures
``signoff run ec_part`` (whole, sixth closing run)  SIGNOFF PASS, 27 passed (lock not applicable in the     ``ec_signoff10.rst``
                                                    clone; passed on its own)
``signoff run ec_top --record`` (whole, sixth       SIGNOFF PASS, 29 passed; setup +23.0 ps (SS), hold      ``ec_signoff10.rst``
closing run)                                        +6.6 ps (FF)
Table partitioning, codes over 3 bits, after the 6  PASS; VLC pairs 2,938 a kcycle (9,009 pairs in 3,066    ``vlc_partition.rst``
bit trial was reverted: ec_part and ec_top design,  cycles), bins 987; ec_top coverage 99.417% lines and
bench and mutants, ec_top coverage, four-state      98.465% branches; mutants ec_part 28 of 30 and 20 of
check, pytest                                       20 (control), ec_top 27 of 30 and 19 of 20 (control);
                                                    XPROP PASS; pytest 120 passed
``signoff run ec_part --only design,bench`` after   PASS, bins 987, VLC pairs 2,969 a kcycle (990 an        ``ec_part_area.rst``
each area change                                    engine)
``signoff run ec_part --only mutants,coverage``     PASS, 28 of 30 and 20 of 20 (control); lines 99.44%,    ``mutants.rst``
after the area changes                              branches 98.54%
``signoff run ec_top --only design,bench`` after    PASS, bins 987, VLC pairs 2,969 a kcycle                ``ec_part_area.rst``
the area changes
``signoff run ec_top --only mutants`` after the     PASS, 27 of 30 and 19 of 20 (control); the new survivor ``mutants.rst``
area changes                                        is argued
``make ci``, commit 588653d, clean clone, empty     PASS, 1,074 s; ec_part mutants 27 of 30 and 20 of 20,   ``mutants.rst``
HOME                                                ec_top 27 of 30 and 19 of 20, coverage 99.41% and
                                                    98.46%, bins 987, VLC pairs 2,938 a kcycle
``signoff run ec_part --only rtl,equiv`` on the     PASS both (``area/rtl_probes.txt``)                     ``ec_part_area.rst``
unplaced netlist of commit 588653d
``make signoff SIGNOFF_RECORD=--release`` and       every step PASS, 15,244 s; ec_part SIGNOFF PASS 29,     ``ec_release10.rst``
``make handoff``, clean rebuild of 938051a          ec_top SIGNOFF PASS 30 (release bars); HANDOFF PASS
VLC lookup check and reset bench on the RTL of      PASS; 12,288 lookups against the whole tables; 150      ``vlc_checks.rst``
588653d (``tests/test_vlc_lookup.py``,              resets, 90 of them on waiting records, 14,183
``tests/vlc/run_reset.sh``)                         records compared; both fail on their faulty copies
``make mbist-rtl``, run length held to 5,127        MBIST PASS, 24 partition runs of all 23 SRAMs at 5,127  ``mbist_length.rst``
                                                    cycles; with 5,126 expected MBIST FAIL
``tools/mbist_chip.sh`` on both levels' 1_synth.v   MBIST PASS, 24 partition runs at 5,127 cycles (1,858    ``mbist_length.rst``
of the freeze                                       s); with 5,126 expected MBIST FAIL
``make signoff``, clean clone of d3a7a8a            build_part PASS in 3,549 s from an empty folder; both   ``ec_release11.rst``
``SIGNOFF_RECORD="--release --record"``             sign-offs stop (release and record cannot go
                                                    together); check_part and ir_split fail; ended
``signoff run signoff/ec_part.toml --record`` on    SIGNOFF PASS, 28 checks; setup +49.5 ps, hold +11.1     ``ec_release11.rst``
the rehearsal build of release 1.1                  ps, IR 0.416%, 40.64 mW
``6_6_nets`` of release 1.1 on release 1.0's        removal +20.56 -> +43.89 ps with the chain sized after  ``ec_release11.rst``
routed top (6_5_eco.odb of its release build)       the repeaters (release 1.0 +25.22 ps)
``make signoff SIGNOFF_RECORD=--record`` on the     every step PASS but check_part (52.1%); ec_part         ``ec_release11.rst``
rehearsal build of 2e4d4ab                          SIGNOFF PASS 28, ec_top SIGNOFF PASS 29; 5,378 s
``6_6_nets`` alone with ``ECO_NET_SKIP=`` on the    three spans slower, stage started again with them       ``ec_release11.rst``
rehearsal build's ``6_5_eco.odb``                   skipped; setup +7.97 ps, removal +42.25 to +46.48 ps;
                                                    database byte for byte the rehearsal's; 1,676 s
``make signoff SIGNOFF_RECORD=--release`` and       every step PASS but check_part (52.1%), 13,147 s;       ``ec_release11.rst``
``make handoff``, clean clone of 3bac034, empty     ec_part SIGNOFF PASS 29, ec_top SIGNOFF PASS 30
build folder (release run)                          (release bars); HANDOFF PASS, 31 files
``make final-part final-top`` from an empty build    ec_part SIGNOFF PASS 29 after one net routed again      ``ec_signoff11.rst``
folder, clean clone of 5b3d18f (RTL repairs)        in the final stage (aa15ee3); ec_top stops in
                                                    6_5_eco with GRT-0232 after 8,157 s
``make signoff SIGNOFF_RECORD=--record``, clean     ec_part SIGNOFF PASS 28; ec_top SIGNOFF FAIL, clocks:   ``ec_signoff13.rst``
clone at 366e54e (build of the RTL repairs)         end latches 69.0 ps at TT (limit 60); every own step
                                                    PASS but check_part (52.1%); 7,485 s
``make signoff SIGNOFF_RECORD=--record``, clean     ec_part SIGNOFF PASS 27, ec_top SIGNOFF PASS 28 (lock   ``ec_signoff13.rst``
clone at 8b568f8, top final stage rebuilt           N/A, passed alone); every own step PASS but
                                                    check_part (52.1%); 7,258 s
=================================================== ======================================================= ==========================
