# Vsetin-EC entropy coder

Vsetin-EC is the multi-standard entropy coder of an ultra-HD video encoder.
Four identical hardened partitions (`ec_part`) each code one stream or tile
column in H.264 CAVLC, H.264 CABAC with Exp-Golomb headers, or VC-1
run-level codes, and pack it into 64-bit words. The top (`ec_top`) holds
context initialization from the slice QP, a stream merger with emulation
prevention and a 128-bit AXI4-Stream output, a 32-bit register port, a TAP
and MBIST for all 23 SRAMs. The target is ASAP7 at 850 MHz (SS, 0.63 V,
100 C).

![routed block](runs/repair3/ec_top_block.png)

The routed block (commit 8b568f8, drawn by flow/image_block.py in `make
final-top`) has the four partitions along the north, each with its five
SRAMs, and the top's strip with its three SRAMs along the south. The
picture shows the signal layers M3 to M7 and leaves out the supply straps.
The routed top with its straps is `runs/repair3/ec_top_route.png`, and the
routed partition is `runs/repair/ec_part_route.png`.

## Targets and results

The table sets every target of the requirements and the specification
against the layout of commit 8b568f8. Its figures come from one `make
signoff SIGNOFF_RECORD=--record` in a clean clone of that commit (7,258 s,
runs/ec_signoff13.rst, with report lines in runs/repair3/), and
`runs/signoff.csv` was written by the same run. The SRAMs have typical-only
timing views, so the timing, power and IR figures are estimates. One target
is missed.

| target | specification | measured at 8b568f8 | from |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload`, sign-off of both levels |
| VLC pairs per engine per 1,000 cycles | at least 950 | 979 (2,938 with 3 engines) | bench `test=vlc_rate` |
| VLC engines | 2 to 4 | 3 | specification, section 2.1 |
| partition cells | estimate 26,000, sign-off plan 52,000 | 47,260 synthesized, 58,957 routed | sign-off size, `6_final_cells.rpt` |
| top cells | estimate 14,000, sign-off plan 28,000 | 14,503 synthesized, 22,156 in the final stage | sign-off size, `6_final_cells.rpt` |
| block cells as placed | estimate 118,000 | 257,984 (four partitions and the top) | as above |
| partition outline | 18,900 to 20,080 um2 | 170.478 x 114.210 um, 19,470 um2 | sign-off goals |
| top outline | 158,000 to 167,700 um2 | 731.904 x 222.336 um, 162,729 um2 | sign-off goals |
| clocks | core 850 MHz, cfg 200 MHz, TCK 50 MHz, shift 100 MHz | periods 1.176, 5.0 and 20 ns, 10 ns in shift | constraints, sign-off sdc |
| clock uncertainty | setup 35 ps, hold 8 ps | 35 ps and 8 ps on every clock in every mode | constraints, sign-off sdc |
| port budgets | 530, 640, 590 ps, 2.0 ns and 10 ns | constrained as specified, met in every mode | sign-off constrained and slack |
| partition setup at SS | met in every mode | +64.0 ps in func, capture and mbist, +860.0 ps in shift | sign-off slack |
| partition hold at FF | met in every mode | +7.3 ps in every mode | sign-off slack |
| top setup at SS | met in every mode | +13.2 ps in func, capture and mbist, +517.4 ps in shift | sign-off slack |
| top hold at FF | met in every mode | +5.0 ps in every mode | sign-off slack |
| chip with four partitions, flat | met in every mode | FLAT TIMING PASS: setup +33.47 ps (SS) and hold +4.97 ps (FF) in func, capture and mbist; removal at the core reset synchronizer +62.43 ps (SS) and +58.94 ps (FF) | `make flat-timing` |
| port skew of `core_clk` at the top | at most 58.8 ps | 45.5 ps at SS (end latch `scan_lockup_6`), 16.4 ps at TT, 16.6 ps at FF | sign-off clocks |
| clock slew at TT | at most 60 ps, sign-off's limit | 44.0 ps at the top, 19.7 ps in the partition | sign-off clocks |
| Vt mix | SLVT at most 32% of cells | 0.6% in the partition (333 cells), 1.1% at the top (250) | `6_final_cells.rpt` |
| partition utilization | 48% +- 2 | **missed: 52.1%** in the final database (49.5% at placement with the 5% reserve) | `make check-part`, pending row `part-utilization` |
| channels between partitions | at most 12 um | 10.00 um, all three | `make check-part` |
| static IR drop, partition | 0.6% per rail | 0.307% (VDD), 0.412% (VSS) | sign-off ir |
| static IR drop, top | 1.8% per rail | 1.199% (VDD), 1.337% (VSS) | sign-off ir |
| static IR drop summed, 1.25 times the heavier load | 3% per rail | 1.882% (VDD), 2.186% (VSS); the CABAC workload is heavier, scan shift takes 0.553 of its power | `tools/ir_split.py`, `make shift-power` |
| scan chains, partition | 8, lengths within 5% | 984 to 985 flops (0.10%) | `make check-scan` |
| scan chains, top | 8, lengths within 5% | 372 to 374 flops (0.53%) | `make check-scan-top` |
| chip scan chains | shift through every chain | 4,308 to 4,314 flops, 21,666 shift cycles, no mismatch | `make scan-shift` |
| lockup latches | at each change of clock and partition boundary | 8 in each partition, one at each chain's output; 24 at the top, 3 in each chain | `make check-scan check-scan-top` |
| MBIST on the final netlists | March C- on all 23 SRAMs through the TAP, passing | MBIST PASS; stuck bits reported at their SRAMs, every partition run 5,127 cycles | `make mbist-chip` |
| layers | partitions M1 to M6, top signals to M7, power on M8 and M9 | partition wires, pins and straps up to M6; top signals on M2 to M7; top grid on M7, M8 and M9 | sign-off routing, `make check-part` |
| top views | never optimistic | read back clean at SS and FF; VIEW COMPARE PASS, least margin 2.7 ps | `make readback-top view-compare-top` |
| power, CABAC workload at TT | estimate | 40.68 mW a partition, 186.65 mW the block | sign-off power |
| DRC, LVS, routing | pass | pass at both levels, 0 routing violations | sign-off |
| four-state reset check | no unknown control output | XPROP PASS | `tests/xprop/run.sh` |
| coverage, lines and branches | 90% | partition 99.44% and 98.55%, top 99.42% and 98.46% | sign-off coverage |
| mutants caught, all and control | 85% and 70% | partition 27 of 30 and 20 of 20, top 27 of 30 and 19 of 20 | sign-off mutants |
| sign-off | SIGNOFF PASS at every level | `ec_part` PASS, 27 checks; `ec_top` PASS, 28 checks | `make signoff` |

The cell figures are estimates in the requirements. No engine count brings
the partition near 26,000 cells (specification, section 2.1). The lock
check read not applicable in the run, because the clone had no copy of the
specification's lock beside it. Run alone afterwards in the same clone with
the copy, it passed at both levels. The top's port skew at SS is set by the
end latches behind their own clock buffer (doc/integration.rst, section 4).

## State of main

Release 1.0 is commit 938051a and release 1.1 is commit 3bac034. Their
figures are kept in their run records, runs/ec_release10.rst and
runs/ec_release11.rst, with report lines in runs/release10/ and
runs/release11/. Main is release 1.1 with four RTL faults repaired, laid out
and signed off at commit 8b568f8 (table above). No release run or hand-off
has been made of it, so release 1.1 remains the last release.

Closed on main:

* The four RTL faults, each with a test that fails on release 1.1's RTL
  and passes on main's.
* Both levels with the repaired RTL: SIGNOFF PASS and the own checks
  (runs/ec_signoff13.rst, commit 8b568f8).
* The crossing entries of the window handshake and the MBIST status word,
  with their endpoints (the crossings check passed on the final netlist).
* The twelve document corrections of the interface and specification.
* A bench case for the arithmetic coder's error flag, `outstanding`, run in
  `cabac_mix` at both levels: bitsOutstanding at the interface's limit of
  65,535 in partition 1 (flag clear, bytes compared) and at 65,536 in
  partitions 0, 2 and 3 (flag set). It changes no RTL and was added after
  the sign-off run of 8b568f8 (runs/mutants.rst, section 6).

Open on main (the first two items stand in `signoff/pending` with their
figures):

* The partition's final utilization (`part-utilization`), 52.1% against
  48% +- 2.
* The argued mutant survivors and the stuck-bit gap (`mutant-survivors`,
  `mbist-stuck-bits`), and the VC-1 tables (`vc1-tables`).
* The bench takes partitions 0, 2 and 3 beyond the bitsOutstanding limit,
  but not partition 1, which it holds at the limit; a top mutant of the
  coder's error flag in partition 1 is not caught (runs/mutants.rst,
  section 6).
* No release run of the repaired RTL: a clean clone built from an empty
  folder with `SIGNOFF_RECORD=--release`, and `make handoff`. The top of
  8b568f8 was not built from an empty folder; its build was carried
  forward by its stages' stamps from the first layout of the repairs
  (runs/ec_signoff13.rst, section 4).

`make ci` (through `.ci/run`) on a clean clone with an empty HOME passed
all 12 steps in 938 s at 8b568f8, in 971 s at a6b182f and in 900 s at
b3a4e00, which adds the case `outstanding`.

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

The top's flow differs from release 1.1's in its ECO stages. The ECO's
clock balance aims the top's registers 12 ps after the partitions' flops
(`TOP_ECO_BALANCE_TARGET`) and stops after two rounds (`TOP_ECO_ROUNDS`).
`6_6_nets` moves a port's buffer that placement left more than 20 um from
its port beside it (`ECO_PORT_REACH`). The final stage moves the cells of
`TOP_FINAL_MOVES` along their row, puts a clock buffer among the top
chains' end latches (`TOP_FINAL_LATCH_BUFFER`), and routes their nets and
those of `TOP_FINAL_REROUTE_NETS` again before the fill. The moved flop and
the net to route again are named for this layout, and the reasons stand
beside them in flow/settings.mk. `ECO_NET_SKIP` is empty, because net names
follow the layout.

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
