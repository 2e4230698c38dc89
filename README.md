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

The routed partition is shown above; the placed partition and the placed top are
in `runs/ec_part_place.png` and `runs/ec_top_place.png`.

## Status

The RTL of every unit is complete at full size and passes all twelve runs of
the self-checking top-level bench, with coverage and the mutant check passing
at both levels. The partition is synthesized, its flip-flops are swapped for
scan flip-flops, and it is floorplanned and placed on its designed floorplan
within the period at the slow corner. The flow then stitches the
partition's scan chains, builds its clock tree, routes it with no overflow
and no router violation, fills it and writes its GDS and views, with a few
picoseconds of setup and hold still missed (runs/ec_part_route.rst). The top
is synthesized, floorplanned and placed on the partition's abstract. The
top's tree and routing, the ECO stage and the full sign-off of either level
have not been run, so nothing is signed off. The figures below come from the RTL, constraints and flow of commit
5d04864 (CI passed 8 of 8 on a clean clone of it); a row that names a run
record takes its figure from that record.

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload`, `signoff run --only bench` |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,969 with 3 engines) | bench `test=vlc_rate` |
| partition cells | about 26,000 (locked plan 52,000) | 53,461 after synthesis, 55,236 placed | `make synth-part place-part` |
| top cells | about 14,000 (locked plan 28,000) | 15,814 after synthesis | `make synth-top` |
| VLC engines | 2 to 4 | 3 (2: 47,331 cells, 4: 60,383) | doc/specification.rst, section 2.1 |
| SLVT share | at most 32% | 9.3% after synthesis, 3.2% placed (partition) | `make place-part` |
| partition utilization | 48% | 47.5% with the 5% tree and repair reserve (45.2% placed) | floorplan check |
| channels between partitions | at most 12 um | 9.9 to 10.1 um | floorplan check |
| placed setup slack, partition, SS, 5% OCV | within about 5% of 1.176 ns | +85 ps, TNS 0 (ideal clocks, placement parasitics) | runs/ec_part_place.rst |
| placed setup slack, top | met | -81 ps, on scan_en alone, before the last constraint fix; not placed since | runs/ec_top_place.rst |
| coverage, lines and branches | 90% | passed | `signoff run --only coverage` (ec_top) |
| mutants caught, all and control | 85% and 70% | 27 of 30 and 19 of 20 (ec_part), 27 of 30 and 16 of 20 (ec_top) | `signoff run --only mutants` |
| early sign-off (constraints, taps) | pass | PARTIAL with every judged check passing, both levels | `signoff run --early` |
| routed partition, flow extraction | setup and hold met | SS setup -0.56 ps, FF hold -3.05 ps, no overflow, no router violation | runs/ec_part_route.rst |
| sign-off of the routed partition | SIGNOFF PASS | first whole run stopped before a verdict: 14 checks passed (lvs, equiv, routing, electrical among them), structure, crossings and slack failed | runs/ec_part_signoff1.rst |
| scan chains, partition | 8, within 5% | 8 chains of 1,021 to 1,022 flip-flops with lockup latches | `make check-scan` |
| top scan, IR drop, DRC, MBIST on netlists, flat timing | as specified | not run | |

Open items and known weaknesses:

* Only VC-1 tables 2 and 6 are typed in. The other six table numbers set the
  partition's error flag. The tables were typed without the standards' text
  and were not compared with it.
* An MBIST start can race a register-port read of the init table (design
  review T1); the interface forbids the overlap, and the fix is open.
* The partition is about twice the plan's cell estimate at every engine count.
* Three mutants at each level survive; the run records say why no test at the
  ports can see them.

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

It runs the table and model tests, `signoff run --only lock,design,bench,mutants`
on both levels, the partition's flow through global placement with its
checks, `signoff run --early` on each level and the floorplan check.

Other targets: `make synth-part floorplan-part place-part`, the same with
`-top`, and `make clean`. Build results go to `build/`.
