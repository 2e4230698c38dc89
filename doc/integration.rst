.. ============================================================================
.. integration.rst  Notes for chip integration of the entropy coder
.. ============================================================================

================================
Vsetin-EC integration notes
================================

1. Block
========

Vsetin-EC is the entropy coder of the ultra-HD video encoder, delivered as one
hard block ``ec_top`` that holds four instances of the hardened partition
``ec_part``. It is built in ASAP7 for 850 MHz at the SS corner (0.63 V,
100 C). Its ports, beats, registers, TAP and MBIST are specified in the
Vsetin-EC interface, and its floorplan, clocking and budgets are derived in
the Vsetin-EC entropy coder specification.

2. Hand-off
===========

``make handoff`` collects the hand-off of both levels from the build folder
into ``build/handoff``, after ``make signoff`` (or the level targets and both
sign-off runs) has built them. It writes an SDC for each mode and a manifest,
and it fails if any view is missing. The folder holds the files below.

====================== ============================================================
folder                 content
====================== ============================================================
gds                    ``ec_part.gds``, and ``ec_top.gds`` with the partition's
                       layout merged into each instance
lef                    abstracts of both routed levels, blocked layers bloated
lib                    Liberty models of both levels at SS, TT and FF, each
                       written in a session of its own (section 2.1)
netlist                synthesized and final netlists of both levels
spef                   parasitics of both levels from the sign-off runs' own
                       extraction, one file for each corner
sdc                    one flat SDC for each level and mode (func, shift,
                       capture, mbist), written from the project's constraints
                       with the mode set, so that no tool needs ``SIGNOFF_MODE``
scan                   scan chain order of each level and of the chip's 8 chains
MANIFEST.txt           every file with its size, SHA-256, the commit and the make
                       target or sign-off run that made it
====================== ============================================================

ASAP7 has one set of extraction rules, so the SS, TT and FF parasitics of a
level are the same file. The SRAMs have typical-only timing views, derated
10% each way, so every timing figure through them is an estimate. The port
models of the four SRAM types, with stuck-bit fault injection for MBIST
tests, are in ``models/``.

2.1 Timing views
----------------

A Liberty arc holds one table, so each view is written for the check that
its corner serves. The FF view gives every clock-to-output arc its earliest
path and serves hold, and the SS and TT views give the latest path and serve
setup and power. Arcs are written without the level's 5% derates, because
the level above applies its own. Setup and hold at inputs carry the level's
derates, because the level above does not derate a check, and are written
as tables of the pin's transition from 0 to 320 ps. Every table is kept
3 ps on its safe side of the timing it was measured on (earlier arcs in the
FF view, later ones in the SS and TT views, larger checks), because the
level above reads the tables at its own loads and edges: without it, the
partition's FF view read at the top came out 1.4 ps optimistic at one
output against flat timing in two builds. Every input pin carries
the kit's 320 ps slew limit and every output the load that its driver may
still take. ``make view-compare-part`` compares the partition's views with
its own netlist timing at SS and FF (runs/ec_part_views.rst), and
``make view-compare-top`` compares the top's views with flat timing of the
chip's netlists. ``make readback-top`` reads the top's LEF and Liberty into
an empty chip, places the block and times every arc
(runs/ec_top_readback.rst). A hold
check at SS or a setup check at FF on these views is optimistic by the
spread between the earliest and latest paths (up to about 60 ps at SS,
about 33 ps at FF), so those checks are taken from flat timing of the
netlists, not from the views.

3. Outline, pins and keep-outs
==============================

The block is 731.9 x 222.3 um (the routed top's abstract), with the four
partitions in a row along the north and the top logic and its three SRAMs in
a strip along the south. Its pins lie on the die edges as listed below, and
the pin heights of the pass-through bus are the same on the west and east
edges.

=========================================== ====== ====== =================================
pins                                        edge   layer  place
=========================================== ====== ====== =================================
qz0_* to qz3_*                              south  M5     each group under its partition
axis_*                                      south  M5     within 40 um of the centre
core_clk, core_rst_n, scan_en, test_mode    south  M5     near the centre
scan_in                                     south  M5     under ``u_part0``'s scan inputs
scan_out                                    south  M5     44 to 60 um east of the centre
reg_*, cfg_clk, cfg_rst_n                   north  M5     within 60 um of the centre
tck, tms, tdi, tdo, trst_n                  north  M5     within 60 um of the centre
me_in_*                                     west   M4     at the partitions' pin heights
me_out_*                                    east   M4     at the partitions' pin heights
VDD, VSS                                    top    M9     bump straps over the whole die
=========================================== ====== ====== =================================

The block uses every layer from M1 to M9, signals up to M7 and its own power
grid on M7, M8 and M9, so the chip routes nothing over it. Each pin needs a
free approach from outside on its own layer. The chip should keep its own
cells at least 2 um from the outline, the halo that the block keeps around
its own macros. Every switching port has a buffer inside the block.

4. Clocks
=========

The block takes three clocks. Their sources and relation in each mode are
given below.

========= ================================ ================================ ========================
mode      core_clk                         cfg_clk                          tck
========= ================================ ================================ ========================
func      850 MHz, own source              200 MHz, asynchronous to core    50 MHz, asynchronous
capture   850 MHz, own source              200 MHz, asynchronous to core    50 MHz, asynchronous
shift     100 MHz from the tester clock    the same tester clock, in phase  50 MHz, asynchronous
mbist     850 MHz, own source              200 MHz, asynchronous to core    50 MHz, MBIST control
========= ================================ ================================ ========================

Every crossing between the domains is synchronized inside the block, so the
chip needs no phase relation between the clocks except in shift mode.
``core_clk`` enters at the centre of the south edge and ``cfg_clk`` and
``tck`` on the north edge. The block builds its own trees, and its clock pins
take the chip's clock with no further division.

The insertion delays below come from the routed top at SS on the flow's
extraction, with the partitions' views (final stage of commit 8b568f8,
``build/ec_top/reports/6_final_balance.rpt``). The top's tree delivers
``core_clk`` to each partition's clock pin so that the partition's own tree,
240.9 ps in its view, brings its flip-flops level with the top's. The top's
ECO balances the two on the extraction (runs/ec_top_balance.rst).

==================== ============ ============== =================================
clock sinks          at the pin   inside         at the flops
==================== ============ ============== =================================
u_part0              375.9 ps     240.9 ps       616.8 ps
u_part1              346.6 ps     240.9 ps       587.5 ps
u_part2              348.2 ps     240.9 ps       589.1 ps
u_part3              371.5 ps     240.9 ps       612.4 ps
top registers        none         none           584.0 to 672.0 ps, mean 609.0 ps
scan_out end latches none         none           595.9 to 596.1 ps
==================== ============ ============== =================================

The eight lockup latches that drive ``scan_out`` have a clock buffer of their
own (a BUFx12), placed among them beside the ``scan_out`` pins and driven
from the net that feeds the register tree's leaf buffers. The registers on
port paths lie within 58.8 ps of their mean clock arrival at every corner.
In the sign-off clocks check of commit 8b568f8 the end latches set the
spread at SS, 45.5 ps (``scan_lockup_6``, 618.3 ps against the mean of
572.7 ps on sign-off's extraction), and it is 16.4 ps at TT and 16.6 ps at
FF. The slowest clock edge of the block is 44.0 ps at TT, against
sign-off's 60 ps. The chip should read ``scan_out`` in shift mode only.
The port budgets of section 8 count from the mean clock arrival of the
port registers, which the constraints take as the reference of every port
delay, so the block's views give its port timing with ideal clocks, and the
chip's own clock skew to the block adds to the budgets.

5. Reset sequencing at power-up
===============================

Each clock domain has its own active-low reset pin. Power-up follows the
steps below, and the timing rules cited are in the interface, section 10.

1. Apply power with ``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` low.
2. Start ``core_clk`` and ``cfg_clk`` and keep both resets low together for
   the overlap that section 10.2 of the interface requires, and
   ``core_rst_n`` for its minimum width.
3. Release ``trst_n`` with TCK stopped, or early enough before a TCK edge.
4. Release ``cfg_rst_n`` and ``core_rst_n`` in either order.
5. Run MBIST through the TAP if wanted, then load the init table (section 6).
6. Start the quantizer streams, each with a SLICE beat.

A later reset of one domain alone is allowed at any time. A core reset loses
the open slices, so each quantizer stream restarts with a SLICE beat and the
stream sink discards any slice of each ``axis_tdest`` that had no
``axis_tlast`` before the reset. The init table keeps its contents through
every reset.

6. Init table
=============

The init table holds the m and n values of all 1,024 contexts for the four
init types, taken from ITU-T H.264 Tables 9-12 to 9-33, in the layout of
section 7.3 of the interface. It is an SRAM without a reset, so software
loads it through the register port before the first CABAC slice, and again
after every MBIST run that selected it (select bit 20).

A load is one write of INIT_ADDR = 0 followed by 2,048 writes of INIT_DATA,
eight lanes for each of the 256 words. Each eighth write reaches the SRAM in
the core domain and is acknowledged after it. A word can be read back by
setting INIT_ADDR to it and reading INIT_DATA eight times. The table must be
loaded while no CABAC slice starts, because context initialization and the
register window share the SRAM and a slice started during a load would take a
mix of old and new values.

7. Pass-through bus
===================

The motion-estimation block's 257-bit reference-pixel bus (``me_in_data``,
``me_in_valid``) enters on the west edge and leaves on the east edge
(``me_out_*``) with a fixed latency of four ``core_clk`` cycles, one register
in each partition. The stage has no reset, so the latency holds through
every reset of the coder. The latency in each mode is given below.

========= ==================================================================
mode      latency from ``me_in_*`` to ``me_out_*``
========= ==================================================================
func      four ``core_clk`` cycles
capture   four ``core_clk`` cycles, the stage captures like any scan flop
mbist     four ``core_clk`` cycles, MBIST leaves the stage alone
shift     none, the stage's registers shift chain data (``me_out_*`` carries
          chain data)
========= ==================================================================

The die pins sit at the same heights on both edges, so the bus runs straight
through the block on M4 and M6.

8. Port budgets at the die edge
===============================

The budgets below are the time allowed outside the block, relative to the
port's clock. They bind in the func, capture and mbist modes, and the TAP's in
every mode.

=============================== ========== ============ ============== =======
ports                           clock      direction    budget         edge
=============================== ========== ============ ============== =======
qzN_data, qzN_valid             core_clk   in           530 ps         south
qzN_ready                       core_clk   out          530 ps         south
axis_t* except tready           core_clk   out          640 ps         south
axis_tready                     core_clk   in           640 ps         south
me_in_data, me_in_valid         core_clk   in           590 ps         west
me_out_data, me_out_valid       core_clk   out          590 ps         east
reg_req, we, addr, wdata        cfg_clk    in           2.0 ns         north
reg_ack, reg_rdata              cfg_clk    out          2.0 ns         north
tms, tdi                        tck        in           10 ns          north
tdo                             tck        out          10 ns          north
scan_in, scan_en, test_mode     core_clk   in           40% of period  south, scan_in under u_part0
scan_out                        core_clk   out          40% in shift,  south, east of centre
                                                        20% otherwise
core_rst_n                      async      in           none           south
cfg_rst_n, trst_n               async      in           none           north
=============================== ========== ============ ============== =======

The inputs are timed from the driving strength of a BUFx2 cell and the
outputs into 5 fF. In func and mbist the resets reach only their
synchronizers. In shift and capture ``test_mode`` bypasses the synchronizers,
so the tester times ``core_rst_n`` and ``cfg_rst_n`` like scan inputs.

9. Power
========

The block has one supply, VDD and VSS, with no power gating and no level
shifters. The layers are used as follows.

========= ========================================================================
layer     use
========= ========================================================================
M1, M2    followpins of the standard-cell rows
M2 to M6  partition signals, with the pass-through band on M4 and M6
M5        partition power straps, and straps over each SRAM's M4 supply pins
M6        partition power straps, which are the partitions' supply pins
M7        top signals (M2 to M7) and top power straps
M8, M9    top power grid only
========= ========================================================================

Power enters through bumps on M9 on a 50 um pitch, VDD and VSS alternating,
15 columns by 5 rows over the die. The top grid has straps on M7, M8 and M9
and drops onto the partitions' M6 supply pins. ``make power-sources-top``
writes each bump's footprint from the top's grid into the sign-off
configuration as feed points, so the chip's bump plan must put a VDD or VSS
bump on each of these 75 sites (``signoff/ec_top_bumps.toml``).

The specification allows 3% of static drop on each rail at 1.25 times the
heavier of sustained CABAC coding and scan shift, shared as 1.8% for the top
(bumps to the partitions' pins and the top's cells) and 0.6% for each
partition. The figures below are from the sign-off run of commit 8b568f8
(runs/ec_signoff13.rst), scaled to 1.25 times the load by
``tools/ir_split.py``. The CABAC workload is the heavier load at every
level, and scan shift takes 0.553 of its power at the chip (``make
shift-power``). The sign-off power check gives 186.65 mW for the block and
40.68 mW for one partition in the workload.

========== ======= ============= ====================== ==========
level      rail    drop          drop at 1.25x          share
========== ======= ============= ====================== ==========
top        VDD     1.199%        1.498%                 2.25%
top        VSS     1.337%        1.671%                 2.25%
partition  VDD     0.307%        0.384%                 0.75%
partition  VSS     0.412%        0.515%                 0.75%
sum        VDD                   1.882%                 3.00%
sum        VSS                   2.186%                 3.00%
========== ======= ============= ====================== ==========

10. TAP and MBIST
=================

The TAP follows IEEE 1149.1 with the departures listed in the interface,
section 8. TDO is launched on the rising edge of TCK, at which a following
TAP samples its TDI, so the chip must retime TDO on the falling edge of TCK
before it reaches another TAP or a pad.

MBIST runs March C- at core speed on the SRAMs that MBIST_CTRL selects, with
``test_mode`` and ``scan_en`` low and the coder idle. The sequence below
starts it for all 23 SRAMs and reads the result. TCK counts are from
Run-Test/Idle, with TMS as in the bench's TAP driver.

==== ============================================= ===========================
step action                                        TCK cycles
==== ============================================= ===========================
1    five TMS ones to Test-Logic-Reset, then one   6
     zero to Run-Test/Idle
2    IR scan of MBIST_CTRL (0x8)                   10
3    DR scan of 24 bits, start (bit 23) at 1 and   29
     select 0x7FFFFF
4    wait in Run-Test/Idle until done              at least 5,130 core_clk
                                                   cycles (6.04 us, 302 TCK
                                                   at 50 MHz)
5    IR scan of MBIST_STATUS (0x9)                 10
6    DR scan of 24 bits, done in bit 23 and the    29
     23 fail bits in bits 22 to 0
==== ============================================= ===========================

Start is a level, so a second run needs a DR scan with start at 0 before the
next one at 1. STATUS bit 9 of the register port shows MBIST running. MBIST
leaves the tested SRAMs' contents undefined, so the init table is loaded
again after it (section 6). The sequence is run on the chip's final netlists
by ``make mbist-chip``, once passing and once with a stuck bit that must be
reported at its SRAM alone (runs/mbist_chip.rst).

11. Test
========

The block has 8 scan chains. Chain i runs from ``scan_in[i]`` through
partition chain i of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``
and then top chain i to ``scan_out[i]``. The chip drives ``scan_en`` and
``test_mode``, and in shift mode it feeds ``core_clk`` and ``cfg_clk`` from
one tester clock. Lockup latches inside the block cover every change of
clock tree along a chain, so the chip adds none at the block's scan ports.
The lengths below are from the final netlists of commit 8b568f8
(runs/ec_signoff13.rst), traced by the scan chain checks of both levels and
shifted by the chip scan shift simulation in 21,666 cycles. ``make
handoff`` lists every flop of every chain in ``scan/chip_chains.txt``.

============= ================= =========== ============== ===========================
chains        partition chain   top chain   chip chain     top lockup latches
============= ================= =========== ============== ===========================
0             984 flops         372 flops   4,308 flops    3
4             984 flops         373 flops   4,309 flops    3
1, 3, 6       985 flops         373 flops   4,313 flops    3 in each chain
2, 5, 7       985 flops         374 flops   4,314 flops    3 in each chain
============= ================= =========== ============== ===========================

The latches of a chain are one at each partition's scan output, which also
covers the step from ``u_part3`` into the top chain, one at the end of the
top chain beside the ``scan_out`` pin, and two where the top chain changes
to ``cfg_clk`` and back. The chain enters ``u_part0`` from the pin without a
latch, because no flip-flop launches it there. The tester's input timing at
``scan_in`` therefore sets the hold at ``u_part0``'s first flip-flops, within
the 40% budget of the scan ports.

The shift procedure is: set ``test_mode`` and ``scan_en`` to 1, run the
tester clock on ``core_clk`` and ``cfg_clk`` together at up to 100 MHz,
shift 4,314 cycles, then drop ``scan_en`` for the capture cycles at 850 MHz
on ``core_clk``. Each chain inverts once for each flip-flop, because every
link leaves its flip-flop through QN. The lockup latches add no shift cycle,
because each is transparent while its clock is low.

The chains are simulated on the gate netlists in shift mode by
``make scan-shift`` (``tools/scan_shift.sh``). The run shifts every chain
with 0011 repeating, with a walking one, and with a pseudo-random load that
must unload intact after the clock has been held low, and each chain must be
exactly as long as its flops in the order files. A chip run takes about four
minutes with Verilator, and ``-s icarus`` gives a four-state run that also
reports unknown values, in about an hour.

12. Known limitations
=====================

* Six of the eight VC-1 AC coding tables (0, 1, 3, 4, 5 and 7) are not typed
  in. A record that names one sets the partition's error flag. They would add
  an estimated 9,700 cells to each partition (specification, section 2.1).
* The tables of ITU-T H.264 and SMPTE 421M were typed in without the
  standards' text and were not compared with it.
* The departures from the standards are listed in the specification,
  section 2.3: H.264 level_prefix above 15 is clipped, CABAC is frame coding
  only with ChromaArrayType 1, VC-1 escape mode 3 uses fixed field sizes, and
  the TAP launches TDO on the rising edge and drives it low outside the shift
  states.
* The SRAMs have typical-only timing views, so every timing, power and IR
  figure that rests on them is an estimate.
* The partition's views are exact for the check that their corner serves and
  optimistic for the other (section 2.1).
