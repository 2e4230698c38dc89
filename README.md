# Vsetin-EC entropy coder

Vsetin-EC is the multi-standard entropy coder of an ultra-HD video encoder.
Four identical hardened partitions (`ec_part`) each code one stream or tile
column in H.264 CAVLC, H.264 CABAC with Exp-Golomb headers, or VC-1
run-level codes, and pack it into 64-bit words. The top (`ec_top`) holds
context initialization from the slice QP, a stream merger with emulation
prevention and a 128-bit AXI4-Stream output, a 32-bit register port, a TAP
and MBIST for all 23 SRAMs. The target is ASAP7 at 850 MHz (SS, 0.63 V,
100 C).

![routed block](runs/ec_top_block.png)

The routed block above (release 1.1, rehearsal build of commit 2e4d4ab,
`make final-top`, which draws it with flow/image_block.py) shows the four
partitions along the north, each with its five SRAMs, and the top's strip
with its three SRAMs along the south (signal layers M3 to M7, supply straps
left out). The routed partition is in `runs/ec_part_route.png`.

## State of main

Release 1.0 is commit 938051a and release 1.1 is commit 3bac034. Both are
signed off at both levels, and the sections on them below are true of
those commits and are not changed by later work.

Main repairs four faults of release 1.1's RTL (section "RTL repairs after
release 1.1"). **The partition with the repaired RTL is laid out and signed
off; the top is not yet laid out**, because its ECO stage stops in global
routing (pending row `top-repair-layout`). Release 1.1 remains the last
layout signed off at the top. The figures of that section come from the
run of runs/ec_signoff11.rst, on commits 5b3d18f to aa15ee3.

## Release 1.0

Release 1.0 is commit 938051a. It is rebuilt and signed off from a clean
checkout with

    git checkout 938051a
    make signoff

Commit 938051a carries release 1.0's outline goals in its copies of the
specification's limits (partition 19,700 to 20,950 um2, top 163,000 to
173,100 um2), so a rebuild of it is judged on its own limits. Beside the
limits of release 1.1 its lock item reports those two files as changed.

**Both levels are signed off** in the sixth closing run, a whole `make signoff
SIGNOFF_RECORD=--record` from an empty build folder in a clean clone of
commit 2d71d70 (runs/ec_signoff10.rst, 13,502 s), in which every step
passed:

* `ec_part`: SIGNOFF PASS with 27 checks passed; lock read as not
  applicable in that clone, which had no reference limits beside it, and
  passed on its own in the same clone (`signoff run --only lock`). The
  five closing runs before passed with 28 checks, lock among them
  (runs/ec_signoff5.rst to runs/ec_signoff9.rst; the second, of 00c92f0,
  also passed `--release` with 29 checks).
* `ec_top`: SIGNOFF PASS with 29 checks passed and no pending row of its
  own, as in the fifth closing run.
* The project's own checks on the same build all pass: flat timing, the
  views read back and compared with flat timing, scan (both levels and the
  chip's shift), MBIST on the chip's final netlists, shift power, the IR
  split and the four-state reset check.

The run rebuilt both levels to the figures of the fifth closing run
(commit 459d20d, runs/ec_signoff9.rst), which had taken its stages from
earlier builds by their inputs' content.

A clean rebuild of commit 938051a with the release bars (`make signoff
SIGNOFF_RECORD=--release`, which passes `--release` to both sign-off runs)
passed every step in 15,244 s (runs/ec_release10.rst). The partition's
release run gives SIGNOFF PASS with 29 checks passed and the top's, its
first, SIGNOFF PASS with 30, lock, goals and record among them, with the
figures of runs/signoff.csv. `make handoff` on that build gives HANDOFF
PASS with 31 files (runs/release10/handoff_manifest.txt).

The RTL of release 1.0 was frozen at commit e9547d0. The sign-off command
`signoff` is the project's sign-off and a tool that the project needs.

## Release 1.0 figures

The table gives every target of release 1.0 against its measured figure, from the fifth
closing run of commit 459d20d (runs/ec_signoff9.rst) unless the row names
another. The sixth closing run, from an empty build folder at commit
2d71d70 (runs/ec_signoff10.rst), gave the same sign-off figures at both
levels (`runs/signoff.csv` unchanged by its `--record`), the same flat
timing and passes in every own check; its times are its own (top sign-off
4,921 s).

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload` in both sign-off runs |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,969 with 3 engines) | bench `test=vlc_rate` |
| VLC engines | 2 to 4 | 3 | specification, section 2.1 |
| partition cells | estimate about 26,000 (limits plan 52,000) | 53,880 after synthesis, 61,568 routed | sign-off size and placement |
| top cells | estimate about 14,000 (limits plan 28,000) | 15,631 after synthesis, 22,212 in the final stage | top synthesis and final stage |
| partition outline | 19,700 to 20,950 um2 | 176.74 x 117.99 um, 20,854 um2 | sign-off goals |
| top outline | 163,000 to 173,100 um2 | 756.86 x 226.18 um, 171,185 um2 | top floorplan |
| SLVT share | at most 32% | 3.0% (partition), 6.2% (top) | `make final-part final-top` |
| partition utilization | 48% | 47.4% with the 5% tree and repair reserve | `make check-part` |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | `make check-part` |
| partition setup and hold, every mode, SS, TT and FF, extracted | met | +22.8 ps and +12.1 ps | sign-off slack |
| partition DRC, LVS, routing, IR | pass | pass; IR 0.46% (VDD) and 0.55% (VSS) at the workload | sign-off |
| partition power, CABAC workload at TT | estimate | 41.40 mW | sign-off power |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, as in the four closing runs before; second closing run: 29 passed with `--release` | `signoff run signoff/ec_part.toml -j 4 --record` |
| top setup and hold, every mode, extracted | met | +23.0 ps and +6.6 ps (setup at SS, hold at FF, capture mode the worst) | sign-off slack |
| top port skew | at most 5% of the period (58.8 ps) | 32.3 ps at SS (the 8 scan-out end latches; fourth run 595.9 ps against the mean of 563.6 ps); third closing run 75.0 ps | sign-off clocks |
| top DRC, LVS, routing, IR, electrical | pass | pass; IR 1.65% (VDD) and 1.78% (VSS) at the workload, against 1.8% | sign-off |
| block power, CABAC workload at TT | estimate | 189.37 mW | sign-off power |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (10,293 s) | `signoff run signoff/ec_top.toml -j 8 --record` |
| scan chains | 8 a level, within 5% | partition 1,033 to 1,034 flops; top 372 to 374 flops with 24 lockup latches; chip chains 4,504 to 4,510 flops, shifted in 22,646 cycles | `make check-scan check-scan-top scan-shift` |
| flat timing, both levels | met | FLAT TIMING PASS: setup +22.88 ps at SS, hold +6.56 ps at FF, removal at the core reset synchronizer +23.74 ps (SS) and +20.13 ps (FF); every crossing net annotated in full; fourth run: removal -10.20 ps | `make flat-timing` |
| partition views against its netlist | never optimistic | exact on the check each corner serves (view compare pass); second closing run, with the 3 ps guard band: at least 2.8 ps on the safe side (view compare pass) | `make view-compare-part` |
| top views read back and against flat timing | never optimistic | read back clean at SS and FF; VIEW COMPARE PASS, every row a corner serves at least 2.8 ps on the safe side | `make readback-top view-compare-top` |
| IR split, top 1.8% and partition 0.6% | met | top 1.65% and 1.78% against 1.8%, partition 0.46% and 0.55% against 0.6%, at the workload; IR SPLIT PASS at 1.25 times the heavier load: sums 2.625% and 2.920% against 3% | `tools/ir_split.py` |
| heavier workload for IR | found | the CABAC workload; scan shift takes 0.541 of its power at the chip (SHIFT POWER PASS) | `make shift-power` |
| MBIST on the chip's final netlists | March C- passes, stuck bit at its SRAM | MBIST PASS: March C- passes on all 23 SRAMs, stuck bits reported at their SRAMs, and the bench passes after MBIST, with the power-up sweep of commit 20fdd85 | `make mbist-chip`, runs/mbist_chip.rst |
| four-state reset check | no unknown control output | pass (CI, every landing) | `tests/xprop/run.sh` |
| coverage, lines and branches | 90% | 99.4% and 98.5% (partition and top) | sign-off coverage |
| mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 (partition), 28 of 30 and 19 of 20 (top) | sign-off mutants |

The requirements' cell figures are estimates. No engine count brings the
partition near 26,000 cells (specification, section 2.1), and the six VC-1
tables that are not typed in would add an estimated 9,700 cells to it.

## Release 1.0 closed items

Closed on the closing run of commit 79edbf6 (runs/ec_signoff5.rst):

* The partition's sign-off: SIGNOFF PASS, 28 checks, and again in the second
  closing run of commit 00c92f0, whose `--release` run passed too (SIGNOFF
  PASS, 29 checks; runs/ec_signoff6.rst).
* The top's equiv and rtl checks with the chip chain order of design review
  L1, and every other top check but clocks.
* The top's hold at partition inputs and flat timing's setup misses, by the
  ECO's clock balance on the extraction (runs/ec_top_balance.rst); flat
  timing passes in every mode at SS and FF.
* MBIST on the chip's final netlists, with the power-up sweep of commit
  20fdd85 (runs/mbist_chip.rst).
* The hand-off: `make handoff` (HANDOFF PASS, 31 files), the views read back
  at SS and FF, and the integration notes on the closing run's figures.

Closed on the third closing run of commit 48c0717 (runs/ec_signoff7.rst):

* The second closing run's top setup miss (`axis_tready` to
  `axis_tdest[0]`): its six hold buffers came from the global-routing
  step's hold repair on an estimate that read the register's clock 129.5
  ps late at FF; that step no longer repairs hold, and the third run's
  first extraction met setup (+27.36 ps).
* The top ECO's slew goal: 20.2% of the limit left, against 20%.

Closed on the fourth closing run of commit 19ff69f (runs/ec_signoff8.rst):

* The top's setup on the reset path into `u_part3` (-28.3 ps in the third
  run): the new stage `6_6_nets` puts three repeaters on its three long
  spans, and sign-off's slack check passes in every mode and corner.
* The top's port skew at the eight `scan_out` end latches (75.0 ps at SS
  against 58.8 ps on the third run's top): the same stage hangs them on the
  net above their leaf, and every port-skew item passes.
* The top views against flat timing: VIEW COMPARE PASS, at least 2.8 ps on
  the safe side.
* The chip scan shift simulation, which had stopped at a comment that the
  simulator read as a directive (SCAN PASS again).

Closed on the fifth closing run of commit 459d20d (runs/ec_signoff9.rst):

* The top's sign-off: SIGNOFF PASS, 29 checks, with no pending row of its
  own, beside the partition's SIGNOFF PASS in the same `make signoff`.
* Flat timing's removal miss at the core reset synchronizer (-10.20 ps at
  SS in the fourth run): the stage `6_6_nets` puts a chain of two BUFx2
  cells in front of its asynchronous clears, and flat timing passes
  (+23.74 ps at SS, +20.13 ps at FF).
* Shift power and the IR split, not finished in the two runs before: both
  pass.

Closed on the sixth closing run of commit 2d71d70 (runs/ec_signoff10.rst):

* The whole `make signoff` from an empty build folder, every stage of both
  levels built in the run: every step passes in 13,502 s, and both levels
  come out with the fifth run's figures.

Closed on a clean rebuild of commit 938051a with the release bars
(runs/ec_release10.rst):

* The release runs at both levels, the top's for the first time: SIGNOFF
  PASS with 29 and 30 checks, and HANDOFF PASS on the same build.

## Release 1.0 open items

Each miss stands in `signoff/pending` with its figure and cause, or in the
list below when no sign-off check carries it.

* **Removal margin.** The stage's removal chain was sized from the slack
  before its repeaters, which then sped the path: the flow reads +25.2 ps
  at FF after the stage, under the 40 ps it aims at (flat timing +20.13
  ps, sign-off passes).
* **End latches' clock edge.** 57.4 ps at TT against sign-off's 60 ps, the
  slowest clock pin of the block.
* **Chip MBIST simulation.** It passes with the power-up sweep, which sets
  flops outside the MBIST logic that no reset has reached to random values;
  a broken reset in such a flop no longer shows there (runs/mbist_chip.rst).
* **VC-1 tables.** Only tables 2 and 6 are typed in; the other six set the
  partition's error flag and would add an estimated 9,700 cells. The tables
  were typed without the standards' text and were not compared with it.
* **Mutants.** Survivors are argued in runs/mutants.rst to change nothing
  seen at the ports; that is argued, not proved.
* **Views.** Each corner's view is kept 3 ps on the safe side of the check
  it serves and is optimistic for the other (doc/integration.rst, section
  2.1), so hold at SS and setup at FF at the top rest on flat timing. The
  fifth closing run's top views pass their comparison with flat timing,
  at least 2.8 ps on the safe side on every row a corner serves.
* The ECO's full-reroute fallback ran in the closing run's top ECO (25
  minutes, after the router found no access point at a scan flop beside a
  new cell) and once before on a copy of a routed partition
  (runs/eco_fallback.rst).

## Release 1.1

Release 1.1 is commit 3bac034. It is rebuilt, signed off with the release
bars and handed off from a clean checkout, with the specification's limits
beside it for the lock item, by

    git checkout 3bac034
    make signoff SIGNOFF_RECORD=--release
    make handoff

Release 1.1 recovers area and power in the partition, which is repeated four
times on the die. Its RTL and synthesis are frozen at commit 588653d, and
its flow and checks stand at commit 2e4d4ab; commit 3bac034 adds the
recorded figures, records and documents only.

**Both levels are signed off and released.** One `make signoff
SIGNOFF_RECORD=--release` from an empty build folder in a clean clone of
commit 3bac034 (the release run of runs/ec_release11.rst, section 5,
13,147 s) gave:

* `ec_part`: SIGNOFF PASS with 29 checks passed, lock, goals and record
  among them (22 of 22 figures equal to `runs/signoff.csv`).
* `ec_top`: SIGNOFF PASS with 30 checks passed, lock, goals and record
  among them.
* The project's own checks on the same build: every one passes but the
  floorplan check, which fails only on the partition's final utilization
  (52.1%, the listed `part-utilization`).

`make handoff` on that build gives HANDOFF PASS with 31 files
(runs/release11/handoff_manifest.txt).

The recovery has three parts (runs/ec_part_area.rst):

* Synthesis without ABC's buffer step, which had added 4,956 buffers against
  a wire-free load, and without keeping registers apart, which the rtl check
  does not need. -keepdc and the RTL's state encoding stay, because the rtl
  check needs them.
* RTL changes where a unit held registers its function does not need: the
  64-bit MBIST compare copies of the five SRAM wrappers (the compare now
  comes before the register), the shifter select copies of bit_cat and
  bit_pack, the neighbour row's constant write bits and the context store's
  copied read port registers.
* The VLC table partitioning of *Parallel Architectures for Entropy Coding in
  a Dual-Standard Ultra-HD Video Encoder*, section 3.2.2: coeff_token and
  run_before codes over 3 bits move from the engines' local tables to the
  shared table, with the collision stall (runs/vlc_partition.rst).

Before routing, the top's power grid, the removal chain and the
utilization were checked on the smaller outline (runs/ec_release11.rst,
section 1, and runs/ec_top_ir.rst, section 3):

* `make ir-estimate-top` estimates the top's static drop on `3_pdn.odb`
  with the partitions' and SRAMs' power at the bumps of the outline. On
  release 1.0's grid it read 1.57% and 1.54%, about 1.7% at sign-off, so
  the M7 straps over the partitions, which bind, went from 5.4 to 2.7 um
  (estimate 1.15% and 1.31%). The bump feed points were written again.
  `make place-power-part PLACE_POWER_ARGS=--ir` estimates the partition's
  drop at placement; it fell from release 1.0 (0.228% to 0.215% on VDD),
  and the grid was kept.
* `6_6_nets` sizes the removal chain at the reset synchronizers on a fresh
  extraction after its repeaters (release 1.0's top: +25.2 ps became
  +43.9 ps), and keeps a span's repeaters only where they do not slow its
  path: on release 1.1 the reset net to `u_part3` runs on M4, and its
  repeaters cost 17 ps of setup.
* `make check-part` reads the final database too. The partition ends at
  52.1% (target 48% +- 2), because placement now adds the buffers that
  synthesis left out. A 14% reserve would give a 176.418 x 117.990 um die
  (20,816 um2), above the outline goal, so that goal misstates the 48% and
  the miss is listed (`part-utilization`).

The table gives every target against release 1.0's figure. Release 1.1's
figures are from the release run of commit 3bac034 (runs/ec_release11.rst,
section 5; both sign-off runs with `--release`, and the own checks of `make
signoff`) unless the row names another run. Each of its sign-off figures
equals `runs/signoff.csv`, written by the record run on the rehearsal build
of commit 2e4d4ab (section 4 of the same record), to the precision written
there, and the own checks' figures read in this table equal that run's.

| target | specification | release 1.1 | release 1.0 |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | 987 |
| VLC pairs per engine per 1,000 cycles | at least 950 | 979 (2,938 with 3 engines) | 990 (2,969) |
| VLC engines | 2 to 4 | 3 | 3 |
| partition cells, synthesized and routed | estimate 26,000 | 47,546 and 59,294 | 53,880 and 61,568 |
| top cells, synthesized and final stage | estimate 14,000 | 14,311 and 21,697 | 15,631 and 22,212 |
| partition outline | 18,900 to 20,080 um2 (1.0: 19,700 to 20,950) | 170.64 x 114.21 um, 19,489 um2 | 176.74 x 117.99 um, 20,854 um2 |
| top outline | 158,000 to 167,700 um2 (1.0: 163,000 to 173,100) | 732.48 x 222.34 um, 162,857 um2 | 756.86 x 226.18 um, 171,185 um2 |
| partition utilization after the tree and repairs | 48% +- 2 | 52.1% (`part-utilization`) | 49.8% |
| channels between partitions | at most 12 um | 9.84 to 10.03 um | 9.9 to 10.1 um |
| SLVT share, partition and top | at most 32% | 0.6% and 0.9% | 3.0% and 6.2% |
| partition setup and hold, sign-off | met | +49.5 ps and +11.1 ps | +22.8 ps and +12.1 ps |
| partition IR drop, worst rail | 0.6% | 0.416% | 0.55% |
| partition power, CABAC workload, TT | estimate | 40.64 mW | 41.40 mW |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars (1,476 s) | SIGNOFF PASS, 29 with the release bars |
| top setup and hold, sign-off | met | +7.8 ps and +7.4 ps | +23.0 ps and +6.6 ps |
| top port skew | at most 58.8 ps | 16.4 ps at SS (core_clk, the end latch scan_lockup_7) | 32.3 ps |
| top IR drop, VDD and VSS | 1.8% | 1.20% and 1.37% (estimate before routing 1.24% and 1.46%) | 1.65% and 1.78% |
| block power, CABAC workload, TT | estimate | 186.47 mW | 189.37 mW |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars (4,747 s) | SIGNOFF PASS, 30 with the release bars |
| IR split at 1.25 times the heavier load | 3% | IR SPLIT PASS: sums 1.890% and 2.227% | 2.625% and 2.920% |
| scan chains, within 5% | 8 a level | partition 983 to 984 flops; top 372 to 374 with 24 lockup latches; chip 4,304 to 4,310, shifted in 21,646 cycles (SCAN PASS) | partition 1,033 to 1,034; top 372 to 374; chip 4,504 to 4,510, 22,646 cycles |
| flat timing, every mode | met | FLAT TIMING PASS: setup +31.11 ps (capture, SS), hold +7.38 ps (FF); removal at the core reset synchronizer +47.59 ps (SS) and +45.27 ps (FF) | setup +22.88 ps, hold +6.56 ps; removal +23.74 ps and +20.13 ps |
| top views read back and against flat timing | never optimistic | read back clean at SS and FF; VIEW COMPARE PASS, least margin 1.3 ps on the safe side (FF early, me_*) | VIEW COMPARE PASS, at least 2.8 ps on the safe side |
| shift power | heavier load found | SHIFT POWER PASS: the workload is heavier; scan shift takes 0.554 of its power at the chip | scan shift 0.541 of the workload |
| MBIST on the chip's final netlists | March C- passes, exact run length | MBIST PASS: March C- on all 23 SRAMs, stuck bits at their SRAMs, every full run 5,127 cycles at each partition port, with the power-up sweep | MBIST PASS, run length within 3% |
| four-state reset check | no unknown control output | pass | pass |
| coverage, lines and branches | 90% | partition 99.44% and 98.54%, top 99.41% and 98.46% | 99.4% and 98.5% |
| mutants caught, all and control | 85% and 70% | partition 27 of 30 and 20 of 20, top 27 of 30 and 19 of 20 (release run; the same in the CI dry run of d5ec017) | partition 28 of 30 and 20 of 20, top 28 of 30 and 19 of 20 |
| run time | | 13,147 s, empty folder, release bars (partition to GDS and views 3,041 s, top build 5,158 s); `make handoff` about 6 minutes | 15,244 s, empty folder, release bars |

Closed for release 1.1:

* **Released.** One `make signoff SIGNOFF_RECORD=--release` from an empty
  build folder in a clean clone of commit 3bac034: SIGNOFF PASS at both
  levels with the release bars (29 and 30 checks, lock, goals and record
  among them), every own check passing but the listed utilization, in
  13,147 s; `make handoff` on that build: HANDOFF PASS with 31 files
  (runs/ec_release11.rst, section 5; runs/release11/).
* The top's static drop budget on the smaller outline: the M7 pitch halved
  at the cause, estimated before routing (`make ir-estimate-top`) and
  measured at sign-off (table).
* The removal margin at the reset synchronizers (release 1.0 open item):
  +42.3 to +46.5 ps after `6_6_nets` against its 40 ps aim (release 1.0:
  +25.2 ps).
* The partitioned VLC tables checked in CI: every table and symbol against
  the model's whole tables (`tests/test_vlc_lookup.py`) and 150 core resets
  on waiting records (`tests/vlc/run_reset.sh`), each seen to fail on faulty
  copies (runs/vlc_checks.rst); pending row `vlc-reset-on-wait` closed.
* The MBIST run length, which the bench accepts within 3%: `make mbist-chip`
  holds every run of all 23 SRAMs to exactly 5,127 cycles at each
  partition port (specification, section 12, runs/mbist_length.rst);
  pending row `mbist-run-length` closed.
* Both levels signed off with the record on the rehearsal build: the
  partition with SIGNOFF PASS and 28 checks, the top with SIGNOFF PASS and
  29 (setup +7.8 ps, hold +7.4 ps, IR 1.37%). Every own check of `make
  signoff` passes but the partition's final utilization.
* The end latches' clock edge (release 1.0 item): the slowest clock pin at
  TT is now 44.2 ps (`u_tap_ctrl.instruction[2]`) against sign-off's 60 ps.
* `6_6_nets`'s restart, which starts the stage again with a span skipped
  when its repeaters slow its path: run once with no span skipped on the
  rehearsal build's `6_5_eco.odb`, it found the three spans slower, started
  again, and wrote the same database byte for byte as the build with
  `ECO_NET_SKIP` (runs/ec_release11.rst, section 3).
* Release 1.0 on record: on one clean rebuild of commit 938051a the release
  runs pass at both levels (29 and 30 checks) and `make handoff` passes
  (runs/ec_release10.rst).

Open for release 1.1:

* **Partition utilization** (`part-utilization`): 52.1% after the tree and
  repairs against 48% +- 2. The outline goal, set from the placed netlist,
  leaves no room for the buffers that placement now adds; a 14% reserve
  gives 176.418 x 117.990 um, above the goal.
* **Views** (release 1.0 item): each corner's view is still kept on the
  safe side of the check it serves only (doc/integration.rst, section 2.1);
  view compare passes, least margin 1.3 ps on the safe side (release 1.0: 2.8 ps).
* **Chip MBIST simulation** (release 1.0 item): it still needs the power-up
  sweep, which sets flops outside the MBIST logic that no reset reaches.
* The partition's survivor 6 (`u_mbist_engine.bist_fail[0]` stuck in its
  hold) needs a stuck bit in the coefficient buffer, which the locked bench
  does not have (`mbist-stuck-bits`, runs/mutants.rst, section 5); the
  other survivors are argued, not proved (`mutant-survivors`).
* No rate is measured on coded video, and the top-level bench places no
  reset on a waiting VLC record (design review P4 and P6).
* -keepdc and the state encoding cost about 2,000 cells, which lie in
  registers that hold constants or don't-cares in se_sched, the VLC engines
  and cabac_bin; they were not traced.
* The top's three SRAM wrappers still carry their 64-bit compare copies (512
  flip-flops).
* The banner of rtl/ctx_store.sv still says "registered SRAM ports"
  although its read port is no longer registered there; a change would
  move the freeze.
* `signoff/pending` holds every open item with its figure: the VC-1
  tables, the mutant survivors, the stuck-bit gap and the partition's
  utilization.

## RTL repairs after release 1.1

Commit 5b3d18f repairs the RTL, and commit 8cc8a65 adds a test for each
fault that fails on release 1.1's RTL and passes on the repaired one:

| fault | repair | test |
|---|---|---|
| a CELEM after the terminate bin of 1 reached the arithmetic coder | `se_sched` drops it and sets `ctl_error` | bench case `order_celem` (BINS, BYPASS, TERM and MVD after the flush) |
| a SLICE inside a CABAC slice after CSTART, with no terminate bin, stopped the partition | `se_sched` issues a terminate bin of 1 before the SLICE, so the coder flushes and `bit_cat` leaves its CABAC mode | bench case `order_slice` (CAVLC, VC-1 and CABAC SLICE) |
| `ctx_qp` and `ctx_type` changed while `ctx_req` was high | loaded as the request rises | bench case `order_request` and `tests/context/run_hold.sh` |
| a core reset after a failed MBIST run could make MBIST_STATUS read a pass | the TAP loads only a status word that two successive synchronized samples agree on | `tests/mbist/run_status.sh` |

The three bench cases run in the `cabac_mix` run at both levels. The slice
that holds the out-of-order beat is not compared, and every slice after it
must be exact. The two scripts run in CI. The unused clock-gate wrapper is
removed, and the top's sign-off configuration lists the MBIST status word
and the window handshake's three core levels as synchronized crossings with
their endpoints.

The layout of the repair (runs/ec_signoff11.rst) stands as follows:

* `ec_part`: SIGNOFF PASS with 29 checks, lock among them, on a build
  begun from an empty folder (setup +64.0 ps, hold +7.3 ps, IR 0.412%, 40.68 mW on the
  CABAC workload; release 1.1: +49.5 ps, +11.1 ps, 0.416%, 40.64 mW). Its
  own checks pass but the listed utilization (52.1%). One corner-spacing
  marker that the router had passed is removed in the final stage, which
  routes the nets of `FINAL_REROUTE_NETS` again (commit aa15ee3); the
  partition's views did not change. The picture is
  runs/repair/ec_part_route.png.
* `ec_top`: `make final-top` stops in `6_5_eco` with GRT-0232 (routing
  congestion too high) after 499 hold buffers for 276 endpoints. Before
  the ECO's clock balance, 257 of the 292 partition inputs with negative
  hold at FF were the motion-estimation inputs of `u_part0`. The repaired
  partition asks 84.5 ps
  of hold at those pins after its clock pin, and the top delivers the bus
  64.9 ps after it. The top's sign-off, its own checks and the crossings
  check on its final netlist have not run; the crossings check passed on
  its placed netlist.

A trial of the top's ECO with one more pad of the register tree needed 167
hold buffers, and its global route passed, but the reset path from
`core_rst_n` to `u_part3` then missed setup by 48.9 ps before repair
(runs/ec_signoff11.rst, section 5). `make ci` on a clean clone of ecdf67d
with an empty HOME passes all 12 steps.

Closed on main (figures from the run of runs/ec_signoff11.rst, commits
5b3d18f to aa15ee3, and the CI dry run of ecdf67d):

* The four RTL faults, each with a test that fails on release 1.1's RTL
  and passes on main's.
* The partition with the repaired RTL: SIGNOFF PASS, 29 checks.
* The crossing entries of the window handshake and the MBIST status word,
  with their endpoints (crossings check passed on the placed top netlist).
* The twelve document corrections of the interface and specification.

Open on main, each with its figure in `signoff/pending`:

* **The top with the repaired RTL** (`top-repair-layout`): not laid out,
  so not signed off; its ECO stops with GRT-0232 after 499 hold buffers,
  and setup at `u_part3/core_rst_n` stands at -25.7 ps. The top's own
  checks (flat timing, views, scan shift, MBIST on the final netlists,
  shift power, IR split) have not run on the repaired RTL.
* The partition's final utilization (`part-utilization`), 52.1% against
  48% +- 2.
* The argued mutant survivors and the stuck-bit gap (`mutant-survivors`,
  `mbist-stuck-bits`), and the VC-1 tables (`vc1-tables`).
* `runs/signoff.csv` still holds release 1.1's figures; it is written
  again by the record run of the repaired layout.

Release 1.1's top ran `6_6_nets` with `ECO_NET_SKIP` = `net117 net3137
net3136`, the nets of its own layout (commit 3bac034). The list is empty
on main, because net names follow the layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; generated table packages say so |
| `models/` | simulation models of the SRAM macros' ports, with fault injection |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model of the partition and the top |
| `tables/`, `tools/` | typed table sources, their generators and the case generator |
| `tests/` | table and model tests; `tests/cases/` holds the generated bench cases |
| `constraints/` | SDC of both levels, one file each, mode chosen by `SIGNOFF_MODE` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the installed sign-off command `signoff`,
which is the project's sign-off.

## Commands

The test command, which CI runs:

    make ci

It runs the table and model tests, the VLC reset bench, the MBIST status
and context-request benches, the four-state reset check,
`signoff run --only lock,design,bench,mutants` on both levels (coverage too
at the top), the partition's flow through global placement with the
floorplan check, and `signoff run --early` on each level. The top's early run
reads the partition's placement abstract, written one corner a session.

The whole sign-off, which takes hours and runs outside CI:

    make signoff SIGNOFF_RECORD=--record

It runs `tools/signoff_all.sh`: the partition from the RTL to GDS, its views
and their comparison with its netlist (`make view-compare-part`); then the
partition's sign-off beside the top's build to GDS and views; then the top's
sign-off beside the project's own checks: the floorplan check, the scan
chain checks of both levels (`make check-scan check-scan-top`), the chip
scan shift simulation (`make scan-shift`), MBIST through the TAP on the
chip's netlists (`make mbist-chip`), flat timing of the top with all four
partitions (`make flat-timing`), scan-shift power against the workload
(`make shift-power`), the four-state reset check and the IR split. Each step's
result and time go to `build/signoff_all/steps.txt`, and `--record` writes
the sign-off figures to `runs/signoff.csv`. Each stage has its own target
(`synth-`, `floorplan-`, `pdn-`, `scan-`, `place-`, `stitch-`, `cts-`,
`grt-`, `route-`, `eco-`, `final-`, `gds-`, `views-`, with `-part` or
`-top`, and `nets-top`, the top's stage after its ECO), and a stage runs
again only when the content of its inputs changes.

The partition's power at placement, on the CABAC workload at TT:

    make place-power-part

It writes the netlist of `build/ec_part/5_place.odb`, runs the bench's
`test=workload` with that netlist in every partition instance, and reports
the power of `u_part0` over the coding window on estimated wires with ideal
clocks, in `build/place_power`. The clock tree and the clock net are not
counted, so the figure is lower than the sign-off power and serves only to
compare placements. Another database is given with `tools/place_power.py
--db FILE --out FOLDER`; the run takes about 35 minutes, most of it in
building the simulation.

The hand-off of both levels, after `make signoff`:

    make handoff

It collects into `build/handoff` the GDS, LEF and Liberty views, netlists,
parasitics, one SDC for each level and mode, the scan chain order of both
levels and of the chip, and a manifest (doc/integration.rst, section 2).
