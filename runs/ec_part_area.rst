.. ============================================================================
.. ec_part_area.rst  Partition area breakdown and recovery after release 1.0
.. ============================================================================

==================================================
Partition area breakdown and recovery, release 1.1
==================================================

The partition of release 1.0 synthesized to 53,880 cells and 8,273
flip-flops (commit 938051a), 2.07 times the specification's estimate of about
26,000. The recovery below measured where the cells go, the cost of each
synthesis setting, and then removed what the function does not need. After
synthesis the partition now has 47,546 cells and 7,872 flip-flops, and the
top 14,311 cells against 15,631 (commit 588653d, ``make synth-part
synth-top``).

1. Breakdown of release 1.0
===========================

``make synth-part SYNTH_HIERARCHY=1`` runs the release's synthesis with the
units kept apart (``read_slang --keep-hierarchy``, no flattening), and
``tools/synth_units.py`` tabulates the per-unit report. The units sum to
57,352 cells against 53,880 flat, because logic is not optimized across their
boundaries. Buffers come almost all from ABC's buffering step (section 2).
The last column gives what the function needs, from the specification and
the reading of each unit's RTL.

=============================== ====== ===== ======= ===========================================
unit                            cells  flops buffers what the function needs
=============================== ====== ===== ======= ===========================================
se_sched                        8,224  1,023 861     record FIFO of 8 (4 free and 4 pushes), a
                                                     decode and an issue stage; in proportion
bit_cat                         6,232  536   851     three-way concatenation, a 144-bit skid
                                                     register; 4 copies of the held length
cabac_bin                       4,014  652   307     queues that cover the read latency
coef_buf                        3,852  763   288     queued beats with their flags, block
                                                     summaries
vlc_tables                      3,631  42    342     local tables in each of 3 engines, shared
                                                     total_zeros
blk_scan                        3,590  696   243     queues that cover the read latency
hdr_fifo                        3,378  723   345     4 slots of 127 bits and a 128-bit staging
                                                     register
cabac_arith                     2,930  426   225     range and low pipeline, outstanding bits
vlc_engine, each of 3           2,834  323   256     five pipeline stages
bit_pack                        2,461  230   350     64-bit words and the offset; 4 copies of the
                                                     offset
out_fifo                        2,048  515   139     4 queue entries and a landing register
nbr_row                         1,687  351   127     35 data bits of the write register; 29 more
                                                     are always zero
cabac_ctx                       1,367  162   137     context read with forwarding
syn_in                          1,329  268   215     beat split
mbist_engine with 5 compares    740    16    375     March C- on five SRAMs
SRAM wrappers, each of 5        ~300   64    ~16     MBIST input multiplexers; a 64-bit compare
                                                     copy of the read data
me_stage                        514    257   0       one 257-bit stage, as specified
ctx_store                       470    152   15      read port registers that copy cabac_ctx's
                                                     context stage
ec_part glue                    715    149   59      reset tree and wiring
sum of the units                57,352 8,281 5,741
=============================== ====== ===== ======= ===========================================

Every flip-flop of the kit has an inverted output only, so most units carry
about one inverter a flip-flop (3,609 inverters in all).

2. Cost of each synthesis setting
=================================

Each setting that serves a check rather than the function was left out once,
against the release netlist (``make synth-part SYNTH_OPTIONS=...`` in its own
build folder, flat). The rtl check was then run on each result before
placement (``signoff run signoff/ec_part.toml --only rtl -D dir=... -D
stage=2_floorplan``). Its lines are in ``area/rtl_probes.txt``.

=================== ======= ===== ======= ====================================== =====================================
setting left out    cells   flops buffers set for                                rtl check without it
=================== ======= ===== ======= ====================================== =====================================
none (release 1.0)  53,880  8,273 4,969
ABC's buffer step   48,924  8,273 13      timing before placement; no check      not needed (buffers only)
-keepdc             52,323  8,112 4,784   rtl, registers: registers that start   FAIL, 9 RTL registers without partner
                                          unknown and then hold a constant       (u_se_sched.run_slot, run_map,
                                                                                 u_cabac_bin.last_base, job_cbf_ctx),
                                                                                 988 next states differ
-nofsm (FSM pass    53,408  8,281 4,895   rtl, registers: the RTL's state        FAIL, u_se_sched.phase recoded to 9
run)                                      encoding                               bits without partner, 1,719 next states
                                                                                 differ
keep on registers   53,698  8,273 4,930   rtl, registers: the RTL's copied       PASS (58 s)
                                          registers
word-by-word arrays 54,089  8,273 5,186   rtl, registers: register names of      not run, because it costs 209 cells
                                          arrays
keep on word wires  53,880  8,273 4,969   rtl, registers: bit indices            not run, because it costs nothing
delay mapping (ABC  48,924  8,273 13      timing                                 not run; the same cells as without the
area mode)                                                                       buffer step
=================== ======= ===== ======= ====================================== =====================================

ABC's buffer step is the one large cost. Under the SS constraint it buffered
against a load of four BUFx2 inputs a fanout, with no wire, and left 4,956
buffers that placement's electrical repair then sized or replaced with
placed loads. Without it the delay mapping keeps its cells and sizing, and
placement buffers from the placed wires: the partition placed at +131.1 ps
against +60.1 ps with the step (flow mode, SS). Without the buffer step the
delay mapping leaves nearly every cell at LVT (99.9%), because ABC's
downsizing finds no slack on unbuffered nets. The leakage this adds is small
against the dynamic power (section 6).

3. Recovery
===========

The changes are listed below in the order of the cells they saved. Flat
counts come from ``make synth-part``, breakdown sums from ``make synth-part
SYNTH_HIERARCHY=1``, each in an empty build folder. The breakdown gives the
saving of each RTL change, because the flat count moves by up to a few
hundred cells with the delay mapping of logic that did not change.

=============================================== ======== ========= ====== =======================
step                                            flat     breakdown flops  record
=============================================== ======== ========= ====== =======================
release 1.0 (commit 938051a)                    53,880   57,352    8,273  ``ec_signoff10.rst``
new synthesis settings, commit 22f8db5          48,781   52,384    8,273  section 2
unit changes, commits d603b71 to 588653d                 -1,335    -401   section 4
VLC partitioning, commits bb77d58 to 5a20792             -380      0      ``vlc_partition.rst``
both, merged (commit 588653d)                   47,546   50,669    7,872
=============================================== ======== ========= ====== =======================

The VLC figure is vlc_tables' 455 cells less the engines' 25 more each, which
lie within the mapping's spread. -keepdc and the RTL's state encoding stay,
because the rtl check needs them (section 2). Their cost (1,557 and 472
cells) lies in registers that hold a constant or a don't-care
(u_se_sched.run_slot and run_zeros, bits of the VLC engines' stage values,
u_nbr_row.sram_wdata) and in the scheduler's phase encoding. The neighbour
row's 29 constant bits were removed in the RTL. The others were not traced
within this work.

The target of at most 48,000 cells after synthesis is met with 454 cells to
spare. The top is synthesized by the same script and falls from 15,631 to
14,311 cells. Its RTL changed only by the MBIST expected data delay of
commit f38b36d.

4. Unit changes
===============

4.1 Registers removed
---------------------

The partition's registers were compared with what each unit's function
needs, using the breakdown synthesis (``SYNTH_HIERARCHY=1 make synth-part``,
then ``tools/synth_units.py``) with the release settings. Registers that
copied another register, or held a constant, were removed in five RTL
changes, and one more commit tidied the MBIST change. The partition loses
1,411 cells and 401 flip-flops in the breakdown, with the bench's figures
unchanged (987 bins and 2,969 pairs per 1,000 cycles).

The units that changed are listed below, in cells and flip-flops of the
breakdown synthesis.

====================================== ================ ================
unit                                   release 1.0      after
====================================== ================ ================
sram_sp_256x64, each of four           294 / 64         224 / 1
sram_2p_128x64                         315 / 64         245 / 1
mbist_engine with its five compares    740 / 16         436 / 16
mbist_march                            171 / 29         167 / 28
bit_cat                                6,232 / 536      5,945 / 512
bit_pack                               2,461 / 230      2,104 / 206
nbr_row                                1,687 / 351      1,642 / 322
ctx_store                              470 / 152        453 / 144
cabac_ctx                              1,367 / 162      1,359 / 162
sum of all units                       57,352 / 8,281   55,941 / 7,880
====================================== ================ ================

The flat count moves by up to about 200 cells with the delay mapping of
logic that did not change, so the breakdown is the better measure of each
change. The commits gave the counts below. The breakdown column is the change
of the sum of all units from the commit before, so it also holds the mapping
changes of units that the commit did not touch, and differs from the unit
rows above.

====================================== ============ ==============
change                                 flat cells   breakdown cells
====================================== ============ ==============
MBIST compare before the register      -657         -655
neighbour row write register           -193         -45
concatenation held length copies       -38          -316
bit packer offset copies               -560         -332
context store read port                -25          -73
march without check_data               +192         -4
====================================== ============ ==============

A commit that passed the five fail flags through one-bit ``mbist_compare``
instances (f6ddf76, +146 flat, +24 in the breakdown) was made because a
mutant in the inline flags survived. It was reverted (588653d), because a
surviving mutant calls for a better test and not for another design. The
test it needs is a stuck bit in the coefficient buffer or the header FIFO,
which the locked bench does not have (``mutants.rst``, section 5).


4.2 Shifter select copies
-------------------------

The bit packer and the concatenation tree kept four copies of their shift
amount, one for each quarter of the shifter. Two flow placements
(``make place-part``, flow mode, SS) were made to judge whether timing
needs them, one at commit 5e99c03 with the copies and one without. The
worst paths were then read on each placement with OpenSTA and placement
parasitics.

====================================== ================ ================
paths                                  with copies      without copies
====================================== ================ ================
partition worst                        +65.7 ps         +68.4 ps
from the bit packer's offset           +319.5 ps        +231.5 ps
from the concatenation held length     +307.4 ps        +279.3 ps
into the five MBIST mismatch flops     not read         +566.5 ps
from ``cabac_ctx`` stage1_ctx          not read         +1,033.3 ps
====================================== ================ ================

The figures rest on placement parasitics and, for the paths from the SRAMs,
on the macros' typical views, so they are estimates. Both shifters keep more
than 160 ps above the partition's worst path, which
lost about 37 ps from placement to routing in release 1.0, so the copies
were removed.


4.3 Changes not made
--------------------

* ``coef_buf`` keeps the nonzero and one flags of each queued beat. Forming
  both from the queued data saves 48 flip-flops but gave 3,899 cells against
  3,852, and forming only the one flags from the selected word saves 24 but
  gave 3,905. The compares then sit in later paths, where the delay mapping
  likely spends more cells on them, and neither form was kept.
* ``bit_cat`` keeps its skid register (144 flip-flops). Without it,
  ``advance`` would follow the chunk handshake, which reaches the group
  register 583 ps after the clock, against 111 ps for the skid's flag. The
  path from ``advance`` into the VLC engines has +310.8 ps, so it would miss
  by about 120 ps.
* The reset tree's copies (``rst_front`` and the others) are kept, because
  they are the pipelined, replicated reset of the specification.


5. Placement and outline
========================

The floorplan scripts were not changed. They derive the partition's core
from the synthesized cell area at 48% utilization with the 5% reserve and the
scan flops' growth, with the same aspect, pin sides, macro order and
pass-through channel as release 1.0, and the top's outline from the
partition's width. The recovered netlist gives the outlines below (commit
588653d's RTL, ``make place-part`` and ``make place-top
TOP_PART_VIEW=placed``, which places the top on the partition's placement
abstract).

========================== ======================= =======================
figure                     release 1.0             release 1.1 freeze
========================== ======================= =======================
partition die              176.742 x 117.990 um    170.640 x 114.210 um
partition die area         20,854 um2              19,489 um2
partition core             172.422 x 113.670 um    166.320 x 109.890 um
                           (1.52:1)                (1.51:1)
top die                    756.864 x 226.180 um    732.480 x 222.336 um
top die area               171,185 um2             162,857 um2
channels between           9.9 to 10.1 um          9.84 to 10.03 um
partitions
top cells after synthesis  15,631                  14,311
========================== ======================= =======================

``make check-part`` passes on the new placement: utilization 49.5% against
48% +- 2 (placed cells 47.1%), macros legal and on grid, keep-outs, 832 pins
on their edges, routing layers up to M6, top channels at most 12 um.

Placement now repairs setup with a 10 ps margin after the electrical repair,
whose slew and load margins are 10% (flow/place.tcl, commit 0e5b399). On
the release RTL synthesized without ABC's buffer step, and without that
step in placement, the top placed at -370.2 ps, with
103 pins over their slew limit after detailed placement. Its worst path ran
from ``core_rst_n`` (input budget 470 ps) through the test-mode reset
select into the merger, over a BUFx2 that drove 32 loads at 317 ps. The
release netlist placed by the release script gives -103.1 ps at the top
(path ``axis_tready`` into ``u_merger.services``), both on the placement
abstract and, in this session's rebuild of release 1.0, on the routed
views. Placed timing is read at SS in flow mode, with estimated parasitics,
ideal clocks, scan flops and clock gates in, 5% OCV and 35 ps setup
uncertainty. Hold is repaired from the clock tree on.

======================= ============ ============ ============ ==============
level                   setup (ps)   TNS (ns)     hold (ps)    slew misses
======================= ============ ============ ============ ==============
partition, release 1.0  +60.1        0            -12.6        not read
partition, freeze       +127.0       0            -13.2        0
top, release 1.0        -103.1       -1.98        +36.8        34
top, freeze             +12.0        0            +33.3        0
======================= ============ ============ ============ ==============

Both levels are within 5% of the period (at least -59 ps). The pictures are
``area/ec_part_place.png`` and ``area/ec_top_place.png``.

As a look ahead, the frozen partition was taken through stitching, the
clock tree and global routing by the unchanged flow (``make grt-part``).
The clock-tree stage gave setup +93.6 ps at SS, and global routing setup
+47.4 ps at SS and hold +12.2 ps at FF, with no overflow and 26.6% of the
routing resources used (release 1.0: +17.8 ps, +13.4 ps and 26.1%). These
rest on global-route estimates. Detailed routing was not run.

6. Power
========

``tools/place_power.py`` (``make place-power-part``) simulates the CABAC
workload of the bench on the placed partition's netlist in every partition
instance, and reports partition 0's power at TT in OpenROAD from the SAIF of
the coding window, with placement parasitics. Every pin took its activity
from the SAIF in both runs. The clocks are ideal at placement, so the clock
net and its tree are not counted, and the SRAMs come from their typical
models. The figures are estimates for comparing placements, and read about
16 mW under sign-off's 41.40 mW of release 1.0. The same script gave the
following (``area/place_power_release.txt`` and
``area/place_power_freeze.txt``).

=================== ============= ============= ===========
group (mW)          release 1.0   freeze        change
=================== ============= ============= ===========
sequential          9.087         8.637         -0.450
combinational       2.215         2.264         +0.049
SRAM macros         14.373        14.373        0
partition           25.676        25.275        -0.401
logic alone         11.303        10.902        -3.5%
=================== ============= ============= ===========

The saving comes from the 401 flip-flops removed. The combinational logic
gains 0.049 mW, most of it leakage, because the delay mapping without ABC's
buffer step leaves the cells at LVT. The clock net, which the estimate does
not count, drives 7,878 clock pins in place of 8,279 (4.8% fewer), so the
clock tree's power falls further.

7. Not run
==========

Nothing of release 1.1 was routed or signed off. Not run on the frozen RTL:
the clock tree, routing, the ECO, sign-off, flat timing, the views, the scan
checks and the chip scan shift, ``make mbist-chip`` (the MBIST compare
changed), the gate simulations and ``signoff run --early``. The rtl and
equiv checks were run on the unplaced netlist only (``area/rtl_probes.txt``).
The power figures rest on placement parasitics, ideal clocks and the SRAMs'
typical models, and are estimates.
