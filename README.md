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
off; the top is laid out to GDS but not signed off** (pending row
`top-repair-layout`): one routing marker stays, and the top's sign-off and
own checks have not run. Release 1.1 remains the last layout signed off at
the top. The figures of that section come from the runs of
runs/ec_signoff11.rst (commits 5b3d18f to aa15ee3) and runs/ec_signoff12.rst
(the top's second run, commits d8b5048 to c208a7c, on the same build).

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
* The partition with the repaired RTL: SIGNOFF PASS, 29 checks
  (runs/ec_signoff11.rst), and again with the record, 28 checks, on the
  build of the top's second run (runs/ec_signoff12.rst, main at 8827587).
* The top's ECO stages (commits d8b5048 to c208a7c): the top with the
  repaired RTL reaches its GDS (setup +12.70 ps, hold +4.46 ps on the
  flow's extraction, runs/ec_signoff12.rst); its sign-off is open below.
* The crossing entries of the window handshake and the MBIST status word,
  with their endpoints (crossings check passed on the placed top netlist).
* The twelve document corrections of the interface and specification.

The top's second run (runs/ec_signoff12.rst) changed only the top's ECO
stages and rebuilt the top from its routed database: the ECO's clock
balance now aims the top's registers 12 ps after the partitions' flops
(d8b5048; 167 and 12 hold buffers in place of 499, and global routing
passes), `6_6_nets` moves a port's buffer that placement left far from its
port beside it (8827587; the reset path into `u_part3` went from -37.75 to
+12.70 ps), the top's ECO stops after two rounds (4ddec42; a third round
stopped with RSZ-0074), and the top's final stage can route named nets
again (c208a7c). The top reached its GDS with setup +12.70 ps and hold
+4.46 ps on the flow's extraction; the partition's sign-off with the record
passed again on the same build (SIGNOFF PASS, 28 checks).

Open on main, each with its figure in `signoff/pending`:

* **The top with the repaired RTL** (`top-repair-layout`): laid out to GDS,
  not signed off. One routing marker stays (M3 spacing between VSS and the
  scan-enable branch `net2821`, which routing the net again did not
  remove). The top's sign-off and its own checks (flat timing, views, scan
  shift, MBIST on the final netlists, shift power, IR split) have not run
  on the repaired RTL.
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
