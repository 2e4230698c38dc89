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

The routed block above (third build, `make final-top`, which draws it with
flow/image_block.py) shows the four partitions along the north, each with
its five SRAMs, and the top's strip with its three SRAMs along the south
(signal layers M3 to M7, supply straps left out). The closing build's routed
partition is in `runs/ec_part_route.png`, and the third build's routed top
alone in `runs/ec_top_route.png`.

## Release 1.0

Release 1.0 is declared at the commit that carries this text, on the figures
below. **The design is not signed off.** The partition `ec_part` is: one run
of `make signoff` from a clean checkout of commit c165a6e gave SIGNOFF PASS
at `ec_part` (27 checks passed, equiv and rtl among them, every register
proved), and its `--release` run on the same build gave SIGNOFF PASS with
29 checks passed, the lock and the record among them (runs/ec_signoff4.rst). The
top `ec_top` is not: in the same run its ECO stage had not finished when the
session ended. With the mended partition views the routed top misses hold at
427 partition inputs by up to 24.6 ps at FF (mostly the pass-through bus),
which the third build's optimistic views had hidden, and the ECO's
incremental global routing of its 1,148 hold buffers ran for over an hour.
The top's last whole sign-off run is therefore the third build's (SIGNOFF
OPEN, 26 passed), on the old chain order and views. On the closing build's
routed top, the sign-off equiv and rtl checks, which the chain order change
was made for, pass, and the chip chains check out.

The RTL is frozen at commit e9547d0. The sign-off command `signoff` is the
project's sign-off and a tool that the project needs.

## Figures

The table gives every target against its measured figure. The partition's
figures come from one run of `make signoff SIGNOFF_RECORD=--record` from a
clean checkout of commit c165a6e with an empty build folder, which took 112
minutes to the partition's SIGNOFF PASS (runs/ec_signoff4.rst). That run did
not finish the top, so a top figure names its run: "closing" is the same run
up to the top's routing, and "third" is the third build's whole top sign-off
run (flow of commit f2c048c, runs/ec_signoff3.rst), on the old chain order
and views.

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload` in both sign-off runs |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,969 with 3 engines) | bench `test=vlc_rate` |
| VLC engines | 2 to 4 | 3 | specification, section 2.1 |
| partition cells | estimate about 26,000 (limits plan 52,000) | 53,880 after synthesis, 61,568 routed | sign-off size and placement |
| top cells | estimate about 14,000 (limits plan 28,000) | 15,631 after synthesis (closing); 22,157 routed (third) | closing synthesis; third sign-off |
| partition outline | 19,700 to 20,950 um2 | 176.74 x 117.99 um, 20,854 um2 | sign-off goals |
| top outline | 163,000 to 173,100 um2 | 756.86 x 226.18 um, 171,185 um2 (closing) | top floorplan |
| SLVT share | at most 32% | 3.0% (partition, routed), 7.6% (top, closing synthesis) | `make final-part final-top` |
| partition utilization | 48% | 47.4% with the 5% tree and repair reserve | `make check-part` |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | `make check-part` |
| partition setup and hold, every mode, SS, TT and FF, extracted | met | +22.8 ps and +12.1 ps | sign-off slack |
| partition DRC, LVS, routing, IR | pass | pass; IR 0.46% (VDD) and 0.55% (VSS) at the workload | sign-off |
| partition power, CABAC workload at TT | estimate | 41.40 mW | sign-off power |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `signoff run signoff/ec_part.toml -j 4 --record` |
| top setup and hold, every mode, extracted | met | not met in the closing run: +21.8 ps and -24.6 ps at FF after routing, ECO not finished; third: +25.9 ps and +10.2 ps on the old views | ECO stage log (closing); sign-off (third) |
| top DRC, LVS, routing, IR, clocks, electrical | pass | third: pass; IR 1.54% (VDD) and 1.73% (VSS), port skew 29.1 ps; closing: not run | sign-off (third) |
| block power, CABAC workload at TT | estimate | 186.98 mW (third) | sign-off power (third) |
| top sign-off | SIGNOFF PASS | not signed off: closing run stopped in the top ECO; third: SIGNOFF OPEN, 26 passed; equiv and rtl now pass on the closing build's routed top | runs/ec_signoff4.rst |
| scan chains | 8 a level, within 5% | partition 1,033 to 1,034 flops; top 372 to 374 flops with 24 lockup latches; chip chains 4,504 to 4,510 flops from scan_in through u_part0 to u_part3 and the top chain (closing, top before its ECO) | `make check-scan`, check-scan-top on the routed top |
| flat timing, both levels | met | third build with joined parasitics: hold met (+8.80 ps); setup misses at SS, -54.49 ps (capture, core_rst_n into u_part3) and -8.87 ps (axis_tready to axis_tkeep); closing: not run | `tools/flat_timing.py`, runs/flat_timing.rst |
| partition views against its netlist | never optimistic | exact on the check each corner serves (view compare pass) | `make view-compare-part` |
| top views read back and against flat timing | never optimistic | third build, views of the current script: read back clean at SS and FF (every arc timed); against flat timing three rows 0.2 to 1.4 ps optimistic (qz*, me_*, scan_en hold), so the compare fails | `make readback-top view-compare-top`, runs/ec_top_readback.rst |
| IR split, top 1.8% and partition 0.6% | met | third: 2.43% and 2.69% in all at 1.25 times the workload, against 3%; closing partition 0.46% and 0.55% against 0.6% | `tools/ir_split.py` (third); sign-off ir (closing) |
| heavier workload for IR | found | the CABAC workload; scan shift takes 0.55 of its power at the chip (third) | `make shift-power` |
| MBIST on the chip's final netlists | March C- passes, stuck bit at its SRAM | third: March C- passes on all 23 SRAMs, stuck bits reported at their SRAMs; the bench's coding after MBIST reads X in Icarus, so the script fails | `tools/mbist_chip.sh`, runs/mbist_chip.rst |
| four-state reset check | no unknown control output | pass (CI, every landing) | `tests/xprop/run.sh` |
| coverage, lines and branches | 90% | 99.4% and 98.5% (partition, closing), 99.4% and 98.5% (top, bench run with the new tests) | sign-off coverage |
| mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 (partition, closing), 28 of 30 and 19 of 20 (top, `--only bench,coverage,mutants` run with the new tests) | sign-off mutants |

The requirements' cell figures are estimates. No engine count brings the
partition near 26,000 cells (specification, section 2.1), and the six VC-1
tables that are not typed in would add an estimated 9,700 cells to it.

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

* **Top not signed off.** The closing run's top ECO did not finish (above);
  the next step is to repair the pass-through hold at global routing, with
  margin against the routed extraction, and run the top and its sign-off
  again. `signoff run --release` was run at the partition only.
* **Flat timing** (third build, joined parasitics) misses setup at SS in
  capture mode, `core_rst_n` into `u_part3/rst_common` by 54.49 ps, and in
  the functional modes, `axis_tready` to `axis_tkeep[6]` by 8.87 ps, whose
  input delay counts from a partition register's clock arrival that the
  views give 12.8 ps earlier than the netlist. Neither is mended yet.
* **Chip MBIST simulation** fails: March C- and the stuck-bit reports pass,
  but the bench's coding after MBIST reads X in the four-state simulation of
  the netlists, while Verilator on the same netlists passes; cause not found.
* **VC-1 tables.** Only tables 2 and 6 are typed in; the other six set the
  partition's error flag and would add an estimated 9,700 cells. The tables
  were typed without the standards' text and were not compared with it.
* **Mutants.** Five survivors are argued in runs/mutants.rst to change
  nothing seen at the ports; that is argued, not proved.
* **Views.** Each corner's view is exact for the check it serves and
  optimistic for the other (doc/integration.rst, section 2.1), so hold at SS
  and setup at FF at the top rest on flat timing. The top's views remain
  0.2 to 1.4 ps optimistic on three rows against flat timing (the partition
  view's lumped clock-pin wire and its output transition tables), and the
  third build's top brings edges of up to 1,262 ps to partition pins, which
  the mended views now limit to 320 ps (runs/ec_top_readback.rst).
* **Hand-off.** `make handoff` ran on the third build (HANDOFF PASS, 31
  files, before the views were mended); on the closing build it needs the
  top's final views.
* The ECO's full-reroute fallback was run once, on a copy of a routed
  partition (runs/eco_fallback.rst); the path that leads into it was not
  provoked.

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

It runs the table and model tests and the four-state reset check,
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
`-top`), and a stage runs again only when the content of its inputs changes.

The hand-off of both levels, after `make signoff`:

    make handoff

It collects into `build/handoff` the GDS, LEF and Liberty views, netlists,
parasitics, one SDC for each level and mode, the scan chain order of both
levels and of the chip, and a manifest (doc/integration.rst, section 2).
