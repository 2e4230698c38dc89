# Vsetin-EC entropy coder

Vsetin-EC is the multi-standard entropy coder of an ultra-HD video encoder.
Four identical hardened partitions (`ec_part`) each code one stream or tile
column in H.264 CAVLC, H.264 CABAC with Exp-Golomb headers, or VC-1
run-level codes, and pack it into 64-bit words. The top (`ec_top`) holds
context initialization from the slice QP, a stream merger with emulation
prevention and a 128-bit AXI4-Stream output, a 32-bit register port, a TAP
and MBIST for all 23 SRAMs. The target is ASAP7 at 850 MHz (SS, 0.63 V,
100 C).

![routed partition](runs/ec_part_route.png)

The routed partition is shown above and the routed top in
`runs/ec_top_route.png`; the placed views are in `runs/ec_part_place.png` and
`runs/ec_top_place.png`.

## Status

Nothing is signed off yet. The RTL is frozen at commit e9547d0 (design review
T1 and T3 fixed); later changes are to the flow, the bench, the models and the
documents. Both levels are taken from the RTL to a routed, filled GDS by
`make gds-part views-part gds-top`, and `make signoff` runs every level to GDS,
the sign-off command on each and the project's own checks.

* **Partition, open on one check.** The whole sign-off run on the routed
  partition gives SIGNOFF OPEN: every check but `rtl` passes (setup +31.9 ps at SS, hold
  +6.9 ps at FF, DRC, LVS, IR, gate-level bench from four starts, mutants and
  coverage among them). The `rtl` check pairs all but 246 of the RTL's
  registers and then reports differences that neither the equivalence check
  nor the bench on both netlists shows; the cause is not found and the item
  stands in `signoff/pending` (runs/ec_part_signoff2.rst).
* **Top, open.** The top is routed with no router violation and filled,
  with the routed partition merged into its GDS, and its first whole
  sign-off run passes bench, gate-level bench, coverage, LVS, grid,
  placement and macros, among others. It misses output setup on `scan_out`
  in the functional modes by 76 ps, hold by 15 ps at FF on
  `axis_tready`, and hold in shift by up to 254 ps on the init table's
  cfg_clk data into its core_clk SRAM, which shift mode times as one clock;
  six pins exceed the slew limit, and seven AXI4-Stream output registers are clocked up to 92 ps from the port registers' mean. The partition's `scan_out` arc and the
  top's wire to the south pins do not fit the budget, so that item needs a
  budget or design change rather than layout. Each miss stands in
  `signoff/pending` with its figure (runs/ec_top_route.rst).
* **Own checks.** The floorplan check, the scan chain checks of both levels
  and the chip scan shift simulation pass. Flat timing of the routed top with
  its four partitions fails at the top only (below). Scan shift takes about
  half the CABAC workload's power, measured on earlier builds. The IR split
  waits for the top's IR result.

The figures below come from the RTL, constraints and flow of commit
3399569 (both builds), with the sign-off configuration of the commit that carries this text; a row that names a run record takes its figure from that
record.

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload`, `signoff run` (both levels) |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,969 with 3 engines) | bench `test=vlc_rate` |
| partition cells | about 26,000 (locked plan 52,000) | 52,236 after synthesis, 59,434 routed | `make synth-part final-part` |
| top cells | about 14,000 (locked plan 28,000) | 15,654 after synthesis, 22,854 routed | `make synth-top final-top` |
| VLC engines | 2 to 4 | 3 | doc/specification.rst, section 2.1 |
| SLVT share | at most 32% | 3.1% (partition), 7.5% (top), routed | `make final-part final-top` |
| partition utilization | 48% | 47.5% with the 5% tree and repair reserve | `make check-part` |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | `make check-part` |
| partition setup and hold, SS and FF, extracted | met | +31.9 ps and +6.9 ps, every mode | `signoff run signoff/ec_part.toml`, runs/ec_part_signoff2.rst |
| partition DRC, LVS, routing, IR | pass | pass; IR 0.36% (VDD) and 0.40% (VSS) at the workload | same run |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, `rtl` open in signoff/pending | same run, figures recorded in runs/signoff.csv |
| top setup and hold, extracted | met | setup -76.4 ps (scan_out only), hold -15.2 ps at FF, -254 ps in shift | `signoff run signoff/ec_top.toml`, runs/ec_top_route.rst |
| top sign-off | SIGNOFF PASS | first whole run not finished at this commit: 17 checks passed; slack, electrical, clocks (port skew 91.7 ps, at most 58.8) and rtl failed; structure, crossings and equiv failed before the entries that followed (structure and crossings then passed alone); drc, routing and ir had not reported | same run |
| scan chains | 8 a level, within 5% | partition 995 to 996 flops, top 371 to 372 flops with 14 lockup latches; chip chains 4,351 to 4,356 flops, shifted intact | `make check-scan check-scan-top scan-shift` |
| flat timing, both levels | met | fails: setup -26.1 ps (only to `scan_out`, func, capture, mbist), hold -254 ps in shift (cfg_clk to core_clk); inside the partitions +32 ps and +8.6 ps | `make flat-timing` |
| IR split, top 1.8% and partition 0.6% | met | partition 0.36% (VDD) and 0.40% (VSS) against 0.6%; top not read yet | `make ir-split` |
| heavier workload for IR | found | the CABAC workload; scan shift takes 0.55 of its power (chip) | `make shift-power` |
| four-state reset check | no unknown control output | pass | `tests/xprop/run.sh` |
| coverage, lines and branches | 90% | pass | `signoff run --only coverage` |
| mutants caught, all and control | 85% and 70% | 27 of 30 and 19 of 20 (ec_part); 28 of 30 and 16 of 20 (ec_top, CI dry run of commit 5fb69f0) | `signoff run --only mutants` |

Open items and known weaknesses:

* Only VC-1 tables 2 and 6 are typed in. The other six table numbers set the
  partition's error flag. The tables were typed without the standards' text
  and were not compared with it.
* The partition is about twice the requirements' cell estimate at every
  engine count (listed as `lock-cells`).
* The sign-off `rtl` check fails at both levels for reasons not found
  (above).
* The sign-off command cannot be told that the top's chains now drive the
  partitions' scan inputs, because its `[[inserted]]` entry takes ports only,
  so equiv's macro item at the top stands in `signoff/pending` as a tool row.
  The chip scan shift simulation (`make scan-shift`) stands in for it.
* `make signoff` has not yet been run as a whole from a clean checkout; its
  steps were run one by one on this build. The top's first whole sign-off
  run had not finished its drc, routing and ir checks when these figures
  were taken, so the IR split and the top's recorded figures are missing.
* Three mutants at each level survive; the run records say why no test at the
  ports can see them.
* The ECO stage (`make eco-part`) repairs hold and setup on the routed
  partition. With its goals met it changes nothing, as in the current build.
  A trial at a 10 ps hold goal stopped on a pin without router access
  (DRT-1231); the stage now pads moved cells, reroutes their neighbours'
  nets and falls back to a whole reroute, and that fallback has not been
  exercised.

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

    make signoff

It builds both levels from the RTL to GDS (`make gds-part views-part
gds-top`), runs `signoff run` on `signoff/ec_part.toml` and
`signoff/ec_top.toml`, and then the project's own checks: the floorplan
check, the scan chain checks of both levels (`make check-scan
check-scan-top`), the chip scan shift simulation (`make scan-shift`), flat
timing of the top with all four partitions (`make flat-timing`), scan-shift
power against the workload and the IR split (`make ir-split`), and the
four-state reset check. Each stage has its own target (`synth-`,
`floorplan-`, `pdn-`, `scan-`, `place-`, `stitch-`, `cts-`, `grt-`,
`route-`, `eco-` (partition), `final-`, `gds-`, with `-part` or `-top`), and
a stage runs again only when the content of its inputs changes. Build
results go to `build/`; the scan chain order of each level is written to
`build/ec_part/scan_chains.txt` and `build/ec_top/scan_chains.txt`.
