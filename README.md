# Vsetin-EC entropy coder

Vsetin-EC is the multi-standard entropy coder of an ultra-HD video encoder.
Four identical hardened partitions (`ec_part`) each code one stream or tile
column in H.264 CAVLC, H.264 CABAC with Exp-Golomb headers, or VC-1
run-level codes, and pack it into 64-bit words. The top (`ec_top`) holds
context initialization from the slice QP, a stream merger with emulation
prevention and a 128-bit AXI4-Stream output, a 32-bit register port, a TAP
and MBIST for all 23 SRAMs. The target is ASAP7 at 850 MHz (SS, 0.63 V,
100 C).

![placed partition](runs/ec_part_place.png)

## Status

The RTL of every unit is complete at full size and passes all twelve runs of
the self-checking top-level bench. The partition is synthesized, scan flops
are swapped in, and it is floorplanned and placed on its designed
floorplan. Clock tree, routing, GDS and the full sign-off are not done yet,
so nothing is signed off. The figures below come from the commit that
carries this README unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| CABAC bins per 1,000 cycles, partition 0 | at least 980 | 987 | bench `test=workload` (signoff bench, ec_top) |
| VLC pairs per engine per 1,000 cycles | at least 950 | 990 (2,970 with 3 engines) | bench `test=vlc_rate` |
| partition cells | about 26,000 (locked plan 52,000) | 52,827 after synthesis | `make synth-part`, runs/ec_part_synth.rst |
| top cells | about 14,000 (locked plan 28,000) | see runs/ | `make synth-top` |
| SLVT share | at most 32% | 9.8% of partition cells after synthesis | `make synth-part` |
| partition utilization | 48% | see runs/ | `make place-part` |
| placed setup slack, partition, SS | within about 5% of 1.176 ns | see runs/ | `make place-part` |
| mutants caught, all / control | 85% / 70% | 76.7% / 75% (ec_top), 76.7% / 90% (ec_part) | `signoff run --only mutants` |
| coverage, lines and branches | 90% | passed | `signoff run --only coverage` (ec_top) |

What is open is listed in `signoff/pending`.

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
