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

The routed block above (main with the RTL repairs, commit 8b568f8, run
record runs/ec_signoff13.rst; `make final-top` draws it with
flow/image_block.py) shows the four partitions along the north, each with
its five SRAMs, and the top's strip with its three SRAMs along the south
(signal layers M3 to M7, supply straps left out). The routed top with its
straps is `runs/repair3/ec_top_route.png`; the routed partition is
`runs/repair/ec_part_route.png`. Release 1.1's pictures are
`runs/ec_top_block.png` and `runs/ec_part_route.png`.

## State of main

Release 1.0 is commit 938051a and release 1.1 is commit 3bac034. Both are
signed off at both levels, and the sections on them below are true of
those commits and are not changed by later work.

Main repairs four faults of release 1.1's RTL (section "RTL repairs after
release 1.1"). **Both levels with the repaired RTL are laid out and signed
off**: `make signoff SIGNOFF_RECORD=--record` on a clean clone at 8b568f8
gave SIGNOFF PASS for `ec_part` and `ec_top`, and every own step passed
but the listed partition utilization (runs/ec_signoff13.rst). The figures
below and `runs/signoff.csv` come from that run. No release run or
hand-off has been made of the repaired RTL, so release 1.1 remains the
last release.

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

The layout of the repaired RTL (runs/ec_signoff11.rst to
runs/ec_signoff13.rst; sign-off run at 8b568f8, 7,258 s):

| figure | ec_part | ec_top |
|---|---|---|
| sign-off | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| setup slack, SS | +64.0 ps | +13.2 ps |
| hold slack, FF | +7.3 ps | +5.0 ps |
| IR drop VDD / VSS | 0.307% / 0.412% | 1.199% / 1.337% |
| power (CABAC workload, TT) | 40.68 mW | 186.65 mW |
| worst clock slew at TT | 19.7 ps | 44.0 ps |
| port skew of core_clk at SS | | 45.5 ps (limit 58.8) |
| die area | 19,470 um2 | 162,730 um2 |

The lock check read not applicable in that run, as the clone had no copy
of the specification's lock beside it; run alone afterwards in the same
clone with the copy, it passed at both levels. The own checks of the same
run: flat timing PASS (setup +33.47 ps at SS, hold +4.97 ps at FF), views
of the top with readback and comparison PASS (least margin 2.7 ps), scan
checks and the chip's scan shift PASS (4,309 to 4,314 flops a chain), MBIST
on the final netlists PASS with every run 5,127 cycles, shift power PASS
(0.553 of the workload), four-state reset check PASS, IR split PASS (sums
1.882% and 2.186% against 3%); `make check-part` fails only on the listed
utilization, 52.1%.

The top's flow differs from release 1.1's in its ECO stages: the ECO's
clock balance aims the top's registers 12 ps after the partitions' flops
(`TOP_ECO_BALANCE_TARGET`) and stops after two rounds (`TOP_ECO_ROUNDS`);
`6_6_nets` moves a port's buffer that placement left more than 20 um from
its port beside it (`ECO_PORT_REACH`); and the final stage moves the
cells of `TOP_FINAL_MOVES` along their row, puts a clock buffer among the
top chains' end latches (`TOP_FINAL_LATCH_BUFFER`) and routes their nets
and those of `TOP_FINAL_REROUTE_NETS` again before the fill. The moved
flop and the net to route again are named for this layout; the reasons
stand beside them in flow/settings.mk.

The `ec_top` port skew of 45.5 ps is set by the end latches behind their
buffer (release 1.1: 16.4 ps). `make ci` (through `.ci/run`) on a clean
clone of 8b568f8 with an empty HOME passed all 12 steps in 938 s; the
commits after it change records, docs and one comment.

Closed on main:

* The four RTL faults, each with a test that fails on release 1.1's RTL
  and passes on main's.
* Both levels with the repaired RTL: SIGNOFF PASS and the own checks, as
  above (runs/ec_signoff13.rst, commit 8b568f8).
* The crossing entries of the window handshake and the MBIST status word,
  with their endpoints (the crossings check passed on the final netlist).
* The twelve document corrections of the interface and specification.

Open on main, each with its figure in `signoff/pending`:

* The partition's final utilization (`part-utilization`), 52.1% against
  48% +- 2.
* The argued mutant survivors and the stuck-bit gap (`mutant-survivors`,
  `mbist-stuck-bits`), and the VC-1 tables (`vc1-tables`).
* No release run of the repaired RTL: a clean clone built from an empty
  folder with `SIGNOFF_RECORD=--release`, and `make handoff`.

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
