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
documents. Both levels are taken from the RTL to a routed, filled GDS and
their hand-off views by `make gds-part views-part gds-top views-top`, and
`make signoff` runs every level to GDS, the sign-off command on each and the
project's own checks.

* **Partition, open on one check.** The whole sign-off run on the third
  routed partition gives SIGNOFF OPEN: every check but `rtl` passes (setup
  +30.2 ps at SS, hold +8.8 ps at FF, DRC, LVS, IR 0.42%, gate-level bench
  from four starts, mutants, coverage and record among them). The `rtl`
  check lists 246 RTL registers and 82 netlist registers as only on one
  side, many under the same names on both, and then reports differences
  that neither the equivalence check nor the bench on both netlists shows;
  the cause is not found and the item stands in `signoff/pending`
  (runs/ec_signoff3.rst).
* **Top, open on tool rows and the partition.** The first whole sign-off
  run on the third routed top passes 22 checks, among them slack in every mode
  (setup +25.9 ps, hold +10.2 ps), clocks (port skew 29.1 ps, at most
  58.8), electrical, DRC, LVS, routing and IR (1.73%, at most 1.8%). Its
  equiv and rtl checks miss only on the partitions' scan inputs, which the
  top's chains drive after stitching and which the sign-off command's
  `[[inserted]]` entry cannot name (tool rows in `signoff/pending`), and
  levels follows the partition's OPEN. That run also failed slack, clocks
  and electrical only because the pending rows of the first run were still
  listed for them; with those rows removed, a second whole run on the same
  database gave SIGNOFF OPEN: 26 passed, open equiv, rtl and levels, record
  within 2% (runs/ec_signoff3.rst).
* **Own checks.** The floorplan check, the scan chain checks of both levels,
  the chip scan shift simulation, scan-shift power, the IR split and the
  four-state reset check pass. Flat timing of the routed top with its four
  partitions meets setup in every mode and misses hold at one endpoint,
  where its model of nets across partition pins is incomplete (below).

The figures below come from the RTL, constraints and flow of commit f2c048c
(third build of both levels), with the sign-off configuration of the commit
that carries this text; a row that names a run record takes its figure from
that record.

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload`, `signoff run` (both levels) |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,969 with 3 engines) | bench `test=vlc_rate` |
| partition cells | about 26,000 (locked plan 52,000) | 52,404 after synthesis, 59,772 routed | `signoff run signoff/ec_part.toml` (size, placement) |
| top cells | about 14,000 (locked plan 28,000) | 15,559 after synthesis, 22,157 routed | `signoff run signoff/ec_top.toml` (size, placement) |
| VLC engines | 2 to 4 | 3 | doc/specification.rst, section 2.1 |
| SLVT share | at most 32% | 2.9% (partition), 6.4% (top), routed | `make final-part final-top` |
| partition utilization | 48% | 47.4% with the 5% tree and repair reserve | `make check-part` |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | `make check-part` |
| partition setup and hold, SS and FF, extracted | met | +30.2 ps and +8.8 ps, every mode | `signoff run signoff/ec_part.toml`, runs/ec_signoff3.rst |
| partition DRC, LVS, routing, IR | pass | pass; IR 0.40% (VDD) and 0.42% (VSS) at the workload | same run |
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, `rtl` open in signoff/pending | same run; runs/signoff.csv holds the second build's figures, within 2% |
| top setup and hold, extracted | met | +25.9 ps and +10.2 ps, every mode | `signoff run signoff/ec_top.toml --record`, runs/ec_signoff3.rst |
| top DRC, LVS, routing, IR, clocks, electrical | pass | pass; IR 1.54% (VDD) and 1.73% (VSS); port skew 29.1 ps | same run |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed; equiv and rtl open on tool rows, levels open with the partition | second whole run on the same database (`--out build/signoff/ec_top_rerun`); the first, with `--record`, wrote runs/signoff.csv |
| scan chains | 8 a level, within 5% | partition 994 to 995 flops, top 371 to 372 flops with 14 lockup latches; chip chains 4,347 to 4,351 flops, shifted intact | `make check-scan check-scan-top scan-shift` |
| flat timing, both levels | met | setup met (worst +3.9 ps); hold misses at one endpoint, `u_ctx_init.qp_q[0]` from `u_part0`, by 4.65 ps at SS and 9.58 ps at FF, where the script leaves out the top's 26.7 ps of wire (below) | `make flat-timing`, runs/ec_signoff3.rst |
| IR split, top 1.8% and partition 0.6% | met | top 1.54% and 1.73%, partition 0.40% and 0.42%; 2.43% and 2.69% in all at 1.25 times the workload, against 3% | `tools/ir_split.py` on both runs |
| heavier workload for IR | found | the CABAC workload; scan shift takes 0.55 of its power (chip), 0.51 (partition), 0.76 (top) | `make shift-power` |
| four-state reset check | no unknown control output | pass | `tests/xprop/run.sh` |
| coverage, lines and branches | 90% | 99.4% and 98.5% at both levels | both whole runs |
| mutants caught, all and control | 85% and 70% | 27 of 30 and 19 of 20 (ec_part); 28 of 30 and 16 of 20 (ec_top) | both whole runs |

Open items and known weaknesses:

* Only VC-1 tables 2 and 6 are typed in. The other six table numbers set the
  partition's error flag. The tables were typed without the standards' text
  and were not compared with it.
* The partition is about twice the requirements' cell estimate at every
  engine count (listed as `lock-cells`).
* The sign-off `rtl` check fails at the partition for reasons not found
  (above). At the top it passed once synthesis stopped re-encoding state
  machines, apart from the partitions' scan inputs.
* The sign-off command cannot be told that the top's chains now drive the
  partitions' scan inputs, because its `[[inserted]]` entry takes ports only
  (tried again with signoff 1.6d), so the macro items of equiv and rtl at
  the top stand in `signoff/pending` as tool rows. The chip scan shift
  simulation (`make scan-shift`) stands in for them.
* Flat timing misses hold by 9.58 ps at FF at one top register fed from
  `u_part0`'s `ctx_qp[0]` pin. The script gives a net that crosses a
  partition pin only the driver's side of its parasitics, so it leaves out
  the top's 26.7 ps of wire on that net; a session of the top alone on the
  partition's FF view meets the same endpoint by +52.9 ps. That view in turn
  gives the arc about 31 ps more than the flat netlist, which makes the
  top's own hold at partition outputs optimistic. Both weaknesses stand in
  `signoff/pending` (runs/ec_signoff3.rst).
* `make signoff` has not been run as a whole from a clean checkout; its
  steps were run one by one on the third build.
* Mutants survive at both levels: 3 of 30 and 1 of 20 control at the
  partition, 2 of 30 and 4 of 20 control at the top (the whole runs' notes
  name them). They have no better test yet; runs/mutants.rst covers the
  earlier draws only.
* The ECO stage runs up to three rounds of repair on fresh extractions at
  both levels. Its fallback for a pin without router access (DRT-1231) has
  not been exercised: no ECO round of the third build needed it.
* The partition's `scan_en` pin lies on the boundary of the middle third of
  the south edge (58.14 of 174.42 um); the floorplan check takes the
  boundary as inside.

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
gds-top views-top`), runs `signoff run` on `signoff/ec_part.toml` and
`signoff/ec_top.toml`, and then the project's own checks: the floorplan
check, the scan chain checks of both levels (`make check-scan
check-scan-top`), the chip scan shift simulation (`make scan-shift`), flat
timing of the top with all four partitions (`make flat-timing`), scan-shift
power against the workload and the IR split (`make ir-split`), and the
four-state reset check. Each stage has its own target (`synth-`,
`floorplan-`, `pdn-`, `scan-`, `place-`, `stitch-`, `cts-`, `grt-`,
`route-`, `eco-`, `final-`, `gds-`, `views-`, with `-part` or `-top`), and
a stage runs again only when the content of its inputs changes. Build
results go to `build/`; the scan chain order of each level is written to
`build/ec_part/scan_chains.txt` and `build/ec_top/scan_chains.txt`.
