.. ============================================================================
.. specification.rst  Entropy coder specification, floorplan and clocking
.. ============================================================================

=============================
Vsetin-EC entropy coder
=============================

1. Design
=========

The entropy coder turns the syntax elements of four quantizer streams into
four coded bitstreams and sends them out on one 128-bit AXI4-Stream port. It
is built in ASAP7 and runs at 850 MHz (period 1.176 ns) at the SS corner
(0.63 V, 100 C). The plan is about 118,000 cells and 23 SRAMs as placed.

The top ``ec_top`` holds four instances of one hardened partition ``ec_part``
(``u_part0`` to ``u_part3``) in a row, and a strip of top logic along the
south edge. Each partition codes one stream or one tile column on its own, in
H.264 CAVLC, H.264 CABAC or VC-1, with Exp-Golomb header codes in H.264. The
top holds context initialization, the stream merger, the register port, the
TAP and the MBIST sequencer. Ports, beats, registers, TAP and MBIST numbering,
and every cycle count that verification needs, are given in the Vsetin-EC
interface.

Every figure in this document that is not a requirement is an estimate from
the plan. Area, timing and power figures are recomputed from the flow's runs
as they are made, and figures that rest on the SRAMs' typical-only timing
views stay estimates.

2. Partition
============

2.1 Units
---------

The partition is a pipeline from the quantizer port on its south edge to the
output FIFO, with the context store and neighbour row in the middle. Its
units are listed below.

============== ==============================================================
module         function
============== ==============================================================
syn_in         splits beats: coefficient beats to ``coef_buf``, all others to
               ``hdr_fifo``, and holds ``qz_ready`` low during MBIST
hdr_fifo       256x64 SRAM FIFO of 128-bit beats with cut-through registers
coef_buf       256x64 SRAM of coefficient words and block summaries
blk_scan       reads a block forward (CABAC, VC-1) or backward (CAVLC) and
               forms levels, runs and significance map
se_sched       bitstream order, up to VLC_ENGINES records or one bin a cycle,
               context-initialization request
nbr_row        256x64 SRAM of the upper neighbours' counts and flags, one word a
               column
cabac_bin      binarization and context index selection
cabac_ctx      context read with forwarding of every update not yet readable
ctx_store      128x64 two-port SRAM of 1,024 context states, byte-masked writes
cabac_arith    range and low update with renormalization, outstanding bits
vlc_engine     one codeword pair a cycle for each engine
vlc_tables     short coeff_token and run_before codes and the VC-1 lookups local
               to each engine, one shared table of total_zeros and long codes
bit_cat        pair and three-way concatenation, at most 64 bits a cycle onward
bit_pack       64-bit words, offset register
out_fifo       256x64 SRAM FIFO to the top with cut-through registers
me_stage       the single register stage of the 257-bit pass-through bus
mbist_engine   March C- on the partition's five SRAMs
============== ==============================================================

VLC_ENGINES is the size lever, and the VLC throughput follows it. Synthesis
of the partition of release 1.1 (commit 588653d, with its synthesis
settings) gives the counts below (ASAP7, SS, before scan and placement,
buffers and ties included). The engine counts of 2 and 4 were synthesized
only, not simulated. In the builds of release 1.0, two engines gave 45,910
cells, three 52,236 and at release 53,880, and four 58,940.

============ ========= ============================ ==========================
VLC_ENGINES  cells     against the estimate 26,000  against the limit 52,000
============ ========= ============================ ==========================
2            42,001    +61.5%                       -19.2%
3            47,546    +82.9%                       -8.6%
4            52,878    +103.4%                      +1.7%
============ ========= ============================ ==========================

No engine count brings the partition near the specification's estimate of
about 26,000 cells, since two engines already give 42,001, 62% above it.
The planned three engines are kept, because they keep the stated three pairs
a cycle. The specification's limits hold the planned cell count (52,000 for
the partition and 28,000 for the top). The cell figures of the specification
are estimates and not targets, so the README lists the counts against them.

The size is short of the six VC-1 AC tables that are not typed in (section
2.2). The two typed mid-rate tables take about 3,250 cells in three engines:
synthesis of commit ebac438 gives 52,404 cells, and 49,156 with both tables
cut to one row each (flow/synth.tcl, the same settings). If the missing
tables cost as much each, they would add about 9,700 cells, which would take
the partition to about 62,000 cells after synthesis, 19% above its limit.
The project does not hold the standard's tables, so their sizes, and this
figure, are estimates.

The table partitioning (section 2.2) recovers part of the VLC tables' area.
Synthesis gives the counts below against the release with whole local
tables, with the units kept apart (``SYNTH_HIERARCHY=1``) in all but the last
row.

======================== ============= =============
unit                     whole tables  partitioned
======================== ============= =============
vlc_tables               3,631         3,103
vlc_engine, each         2,834         2,857
engines and tables       12,133        11,674
partition, flat          53,880        52,995
======================== ============= =============

The engines gain 23 cells each although their table input narrows, which is
within the spread of the logic mapping. The flat count spreads wider: RTL
equivalent to the release, with the generated table functions arranged as
they are now, gives 53,478 flat cells, 402 fewer than the release. The 459
cells saved in the engines and tables are therefore the figure to use.

2.2 Coding
----------

Header syntax arrives as codeword-pair records, three to a beat. Each record
is a VLC element followed by an FLC element. The VLC element is an
Exp-Golomb code (ue, se, te), a table code, an H.264 CAVLC level or a VC-1
run-level code with escapes. The tables are typed in from ITU-T H.264 clause
9.2 and SMPTE 421M clause 11 by a generator that writes both the RTL's and the
reference model's tables from one source. The project holds neither standard,
so the tables were not compared with the standards' text. Of the VC-1 AC
tables, only the two mid-rate tables are typed in. The CABAC tables
(rangeTabLPS, ITU-T H.264 clause 9.3.3.2.1, Table 9-44, and transIdxLPS and
transIdxMPS, clause 9.3.3.2.1.1, Table 9-45) are typed in the same way and
were not compared either.

Each VLC engine has its own copy of the coeff_token and run_before codes of
at most 3 bits and of the VC-1 lookups. The total_zeros tables and every
longer coeff_token and run_before code are held once, in a table shared by
the engines. Table 3 (8 <= nC) is a fixed-length code and stays local, so the
local results carry codes of at most 6 bits in place of 16. The threshold of
3 bits keeps the run_before tables for zerosLeft 1 to 6 local, because nearly
every block uses them. The VC-1 tables are not partitioned, because their key
is formed after the escape decision in the engine's third stage, later than
the point at which a record can wait.

The split follows the table partitioning of *Parallel Architectures for
Entropy Coding in a Dual-Standard Ultra-HD Video Encoder*, section 3.2.2,
where the threshold is chosen so that simulation shows no collision and the
shared table has no stall. The collision stall is the project's own
addition. The shared total_zeros table already had it before the
partitioning, and it now covers the whole shared table, because at 3 bits two
records of one beat can need the shared table.

The shared table serves one engine a cycle. Its requests are decoded as the
records enter the engines, and the records of a beat that need it are served
in record order. Every shared request after the first in a beat delays its
record and every later record of the beat by one cycle, so a third request
waits two cycles. Record order and the bitstream are the same as with whole
local tables.

Residual blocks arrive as a BLOCK beat and the block's coefficients in coding
scan order. Under CAVLC an 8x8 transform arrives as its four interleaved 4x4
scans, so no unit holds a whole 8x8 block in registers. The coefficient buffer
stores a word for every four coefficients and skips words that are all zero.
The block summaries (TotalCoeff, TrailingOnes, total zeros, last significant
position) are formed in registers while the words are written.

In a CABAC slice the slice header is coded with Exp-Golomb records, CSTART
aligns the stream with one bits, and the arithmetic coder then codes one bin a
cycle. The partition asks the top for context initialization when the SLICE
beat reaches its scheduler, so the initialization overlaps the slice header.
The context store is written by the top only between the request and its
done, while the coder is idle.

2.3 Departures from the standards
---------------------------------

The following limits are part of this specification.

* H.264 level_prefix above 15 (High profile escapes beyond 28 bits) is not
  coded. Such a level is clipped and sets the partition's error flag.
* H.264 CABAC is frame coding only, with ChromaArrayType 1. Data partitioning
  and the constrained-intra rule of coded_block_flag are not supported. PCM
  samples of an I_PCM macroblock in a CABAC slice are not carried.
* VC-1 escape mode 3 uses fixed field sizes of 6 bits for the run and 11 bits
  for the level, in place of the per-picture ESCRUNSZ and ESCLVLSZ.
* The TAP launches TDO on the rising edge of TCK and drives it low outside
  the shift states.
* The pass-through stage has no reset (section 6).

3. Top
======

The top's units sit in the south strip and are listed below.

============== ==============================================================
module         function
============== ==============================================================
ctx_init       serves context-initialization requests from the init table,
               round-robin over the four partitions and the register window
merger         services of partition words, emulation prevention, two 256x128
               staging buffers, AXI4-Stream output
reg_port       register port, register file and init-table window (cfg_clk)
reg_core       core side of the register-port crossings
tap_ctrl       IEEE 1149.1 TAP with MBIST_CTRL and MBIST_STATUS (tck)
mbist_seq      MBIST start, the top's three SRAMs, collection of 23 fail bits
reset_sync     two-flop reset synchronizer, one for each clock domain
============== ==============================================================

The init table is an SRAM, so software loads the m and n values through the
register port before the first CABAC slice and again after an MBIST run that
selected it.

4. Throughput
=============

An 8K60 picture is 7680 x 4320 pixels, or 129,600 macroblocks, 60 times a
second. Each partition therefore has 850e6 x 4 / (129,600 x 60) = 437 cycles a
macroblock.

4.1 CABAC
---------

The arithmetic coder codes one context-coded bin a cycle, including
back-to-back bins on one context. The context store has registered inputs and
outputs, so an update is readable from the array only on the fourth cycle
after its bin, and ``cabac_ctx`` forwards the three updates not yet readable.
At one bin a cycle a partition can spend 437 bins on a macroblock.

The stated rate is measured by the bench in its ``workload`` run as the bins
of partition 0 (regular, bypass and terminate) over the cycles from its first
accepted beat to its last output byte, with no output back-pressure. The goal
is at least 980 bins per 1,000 cycles. The cycles outside the bin stream are
the slice header, which overlaps context initialization, the flush and the
byte alignment at CSTART. For slices of several thousand bins they are
estimated to stay within the 2% that the goal allows. The ``workload`` run
gives 987 bins per 1,000 cycles.

4.2 VLC
-------

Each engine codes one codeword pair a cycle. The concatenation tree passes at
most 64 bits a cycle to the packer, so three engines keep up only while the
pairs average under 64 / 3 = 21.3 bits. The rate is measured in the
``vlc_rate`` run on element beats of three pair records through the header
path, in partition 0 alone, with codes that average under 20 bits a pair. The
goal is at least 950 pairs per 1,000 cycles for each engine. With the
partitioned tables the run codes 9,009 pairs in 3,066 cycles, or 979 pairs
per 1,000 cycles for each engine.

The stall of the shared table (section 2.2) lowers this rate. The ``vlc_rate``
case draws its coeff_token and run_before symbols uniformly, so long codes are
more frequent in it than in coded video, and 32 of its 3,000 element beats
wait one cycle. Note that no rate has been measured on coded video. On the
coefficient path the only evidence is the length of the ``cavlc`` run, which
takes 9,816 cycles against 9,654 with whole local tables.

4.3 Coefficient path bound
--------------------------

The coefficient buffer is a single-port SRAM doing one access a cycle, and
each word is written once and read once. A macroblock of full blocks takes
16 x 4 luma words, 8 x 4 chroma AC words and 2 chroma DC words, which is 98
words and 196 port cycles. Its codeword pairs are 16 x 17 for the luma blocks
(coeff_token and 16 levels), 8 x 16 for chroma AC and 2 x 5 for chroma DC,
about 410 in all. Coefficient coding is therefore bound at 410 / 196 = 2.1
pairs a cycle, below the three engines. The bound costs 196 of the 437 cycles,
so an 8K60 stream of such macroblocks still fits. The ``cavlc`` run codes a
macroblock of full blocks in partition 0 and checks its output, but the bench
does not yet print this rate.

4.4 FIFOs and output
--------------------

A single-port SRAM cannot be written and read in one cycle. The header FIFO
stores a 128-bit beat as two words, so its SRAM path passes one beat in four
cycles, and the output FIFO's SRAM path passes 32 bits a cycle. Both pass one
entry a cycle only through their cut-through registers, which they use while
the SRAM holds nothing older. The VLC rate therefore needs the output free of
back-pressure, while a CABAC stream of about one bit a bin fits the SRAM path.

The merger takes one 64-bit word a cycle from one partition at a time, so the
four partitions share 64 bits a cycle, and the AXI4-Stream port can carry 128.

5. Clocks and modes
===================

5.1 Periods and modes
---------------------

The three clocks are mutually asynchronous in every mode except scan shift,
where one tester clock drives ``core_clk`` and ``cfg_clk``. The partition sees
``core_clk`` only. The periods are given below.

========= ===================== ========= ===================================================
clock     func, capture, mbist  shift     domain
========= ===================== ========= ===================================================
core_clk  1.176 ns              10.0 ns   partitions, merger, context init, MBIST
cfg_clk   5.0 ns                10.0 ns   register port and its registers
tck       20.0 ns               20.0 ns   TAP controller and its data registers
========= ===================== ========= ===================================================

The modes are held by case analysis as follows.

========= ======================================= ==========================================
mode      case analysis                           purpose
========= ======================================= ==========================================
func      test_mode = 0, scan_en = 0              normal coding
shift     test_mode = 1, scan_en = 1              scan load and unload at 100 MHz
capture   test_mode = 1, scan_en = 0              at-speed capture at 850 MHz
mbist     test_mode = 0, scan_en = 0              March C- at 850 MHz under TAP control
========= ======================================= ==========================================

The MBIST select is an internal register, so the mbist mode times the
functional and the MBIST paths together. The flow's own constraint mode leaves
``scan_en`` and ``test_mode`` free, so that placement and repair also time the
shift paths, and sign-off's four modes hold them.

Uncertainty is 35 ps for setup and 8 ps for hold on every clock. Sign-off adds
5% on-chip variation to cells and nets, and 10% to the SRAM macros, which ship
a typical view only.

Every crossing between domains is a synchronized level handshake, a
synchronized quasi-static level, or data held while a synchronized level
qualifies it. Each crossing path is bounded by one core period and has no hold
check. In shift mode ``core_clk`` and ``cfg_clk`` are timed together, and
``tck`` stays asynchronous.

5.2 Clock latency plan
----------------------

``core_clk`` enters at the centre of the south die edge. The top tree drives
one branch to each partition's clock pin, at the centre of the partition's
south edge, and the top's own registers in the strip. The partitions' pins lie
about 160 um (inner two) and 290 um (outer two) of Manhattan distance from the
die pin, so the inner branches are padded to the outer ones. Each partition builds its own tree from
its pin, with an insertion delay estimated at 200 to 300 ps.

The top's registers that exchange data with the partitions (``bs_*``,
``ctx_*``, ``ctl_*``, ``bist_*``) are clocked at the latency of a partition
pin plus the partition's insertion delay, taken from the partition's timing
model, so that these register-to-register paths see only the trees'
variation. Each such path has half a period on each side of the partition pin
(section 8). Flat timing across both levels confirms the balance.

The pass-through registers of neighbouring partitions talk through a 10 um
channel with little wire delay, so the skew between partitions is a hold risk
there. Equal branches to all four partition pins keep it to the trees'
variation, and flat timing repairs what is left.

``cfg_clk`` and ``tck`` enter on the north edge and reach their registers in
the strip through a channel. Their trees are small and are not balanced with
``core_clk``, because every crossing is synchronized. In shift mode the lockup
latches where a chain changes between ``core_clk`` and ``cfg_clk`` make shift
hold independent of the skew between the two trees.

6. Resets
=========

Each domain has its own active-low reset pin: ``core_rst_n``, ``cfg_rst_n``
and ``trst_n``. For ``core_clk`` and ``cfg_clk`` the reset is asserted
asynchronously and released through a two-stage synchronizer in its domain,
and each partition synchronizes ``core_rst_n`` itself. The synchronizer is
two DFFASRHQNx1 flip-flops with asynchronous reset. Registers behind the
synchronizer use a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset, and the synchronized reset is distributed as timed data
through a pipelined, replicated tree. In the test modes ``test_mode`` bypasses
the synchronizers. The TAP controller, its instruction register and its data
registers are reset asynchronously by ``trst_n``, because IEEE 1149.1 requires
TRST* to act with TCK stopped, and they are not scanned.

A reset of one domain leaves the other domains running, and no port accepts a
transfer while the logic behind it is in reset. The outcome of a reset of each
domain alone is given below. Its timing at the ports is in the interface,
section 10.

============ ===================================================================================
reset        outcome
============ ===================================================================================
core_rst_n   Partitions, context initialization, merger, MBIST engines and the core side of
             the register window return to idle. Coded data in flight and the open slices
             are lost, and the quantizer streams restart with a SLICE beat. The init table
             keeps its contents. A pending init-table access from the register port waits
             and is made after the reset, and the host is acknowledged once. A running MBIST
             is aborted, and no reset starts one. The pass-through bus keeps passing beats
             with its fixed latency.
cfg_rst_n    The register file returns to its reset values, except the staging word, and
             ``reg_ack`` falls at once. An init-table request raised before the reset stays
             up until the core acknowledges it, so the access is made once and is not
             acknowledged to the host. Coding is not disturbed, and CONTROL's clear levels
             fall to 0.
trst_n       The TAP returns to Test-Logic-Reset with IDCODE selected and MBIST_CTRL
             cleared. A running MBIST completes. Coding is not disturbed.
============ ===================================================================================

The window request is the one exception to clearing handshakes in reset. Were
it cleared by a reset of the cfg domain alone, a request that the core had not
yet seen could reach it after the host had started a new access, and the core
would acknowledge the new access with the old one. The request is therefore
cleared only while both domains are in reset, which needs the two reset pins
to overlap at power-up. The core side reports itself busy in reset and until
it is idle with the request low, and the register port starts no window
access while it is busy.

MBIST start is a level bit of MBIST_CTRL. The core acts on the rising edge of
its synchronized copy, and during core reset the edge register follows the
synchronized level, so no reset of any domain starts MBIST. The partition
engines act on the rising edge of their start in the same way.

The pass-through stage ``me_stage`` has no reset, because the
motion-estimation block's traffic does not stop for the coder's reset and its
pipeline counts on exactly one stage in each partition.

7. Memories
===========

All 23 SRAMs sit behind wrappers that hold the MBIST input multiplexers. Every
functional SRAM input comes straight from a register, with only the wrapper's
multiplexer between them, and every SRAM output reaches a functional register
within one level of logic. The partition's MBIST read compare is the one
exception: its wrappers compare the read word with the expected background
before the register, about five gate levels after the macro (section 12).
This removes the 64-bit compare copy of each of the five SRAMs (315
flip-flops and about 650 cells a partition). At placement the compare paths
keep at least +637 ps at SS, and every functional path out of a macro at
least +465 ps, against +346 ps in release 1.0 (flow mode, placement
parasitics and the macros' typical views, so estimates). The memories are
listed below.

====================================== ===================== ================== ======
memory                                 macro                 wrapper            count
====================================== ===================== ================== ======
partition 256x64 SRAMs (four each)     fakeram_256x64        sram_sp_256x64     16
context store                          fakeregfile_128x64    sram_2p_128x64     4
init table                             fakeram7_256x256      sram_sp_256x256    1
merger buffers                         fakeram_256x128       sram_sp_256x128    2
====================================== ===================== ================== ======

The macros have typical timing views only. Clock to output is 218 ps (240 ps
with the 10% derate) and setup is 50 ps. The project writes its own simulation
models of the macros' ports. They read before write, hold their output while
not enabled, and the two-port model returns the old word on a read and write
of one word on one edge.

8. Port budgets
===============

The specification's budgets bind in modes func, capture and mbist, and the
TAP's in every mode. Every path between a partition and the top starts and
ends at a register, except the quantizer inputs and the pass-through bus.

8.1 Top level
-------------

The time left inside the die is the period less the budget outside and the
35 ps setup uncertainty, as follows.

================= ========== ========== =================================================
interface         outside    inside     path inside the die
================= ========== ========== =================================================
quantizer         530 ps     611 ps     south pin to the partition's input register
AXI4-Stream       640 ps     501 ps     merger output register to the south pins
pass-through      590 ps     551 ps     west pin to partition 0, partition 3 to east pin
register port     2.0 ns     2.965 ns   north pins to the register port in the strip
TAP               10 ns      9.965 ns   north pins to the TAP, TDO from a rising edge
================= ========== ========== =================================================

A TDO launched on the falling edge at 10 ns and captured at 20 ns would leave
no time for clock to output and the route once 10 ns are reserved outside,
so TDO is launched on the rising edge.

8.2 Partition
-------------

The partition's port delays are the top's budgets plus the top's own wiring
and buffers between the die edge and the partition pin. At about 60 ps for a
port buffer and 10 um of wire, and about 120 ps from the south die edge
through the 98 um strip, the partition budgets are as follows.

================= ============ ==================================================
ports             delay        derivation
================= ============ ==================================================
qz_*              650 ps       530 ps outside plus 120 ps of top strip, leaving
                               491 ps inside the partition
me_in_*, me_out_* 650 ps       590 ps outside plus 60 ps of edge margin
bs_* ctx_* ctl_*  588 ps       register to register through the top, half a
                               period on each side of the pin (also ``bist_*``)
scan_*            40%          of the mode's period
================= ============ ==================================================

The pass-through path between two partitions runs from the register at one
partition's centre, about 58 um to its east pin, across the channel and about
58 um to the next register. It is timed flat, because the two partition
budgets of 650 ps together exceed the period.

9. Floorplan
============

9.1 Partition
-------------

The partition is a rectangle of about 3:2, wider than tall. Its area follows
from the synthesized cell area at 48% utilization, where utilization is
standard-cell area (taps, tree and repair buffers in; fill and decap out) over
the core area less the macro area. The plan's 26,000 cells take about
2,600 um2, and the macros take 4 x 16.72 x 42.0 + 8.36 x 33.6 = 3,090 um2.
The core is then 2,600 / 0.48 + 3,090 = 8,510 um2, about 113 x 75 um, and the
outline with its 2.16 um margins is about 117 x 79 um. The flow recomputes the
core from the synthesized area with the scan flops' growth, a 5% reserve for
tree and repair buffers, and the tap cells. With release 1.1's synthesized
6,265.0 um2 of cells, 573.7 um2 of scan flops and the reserve, the core is
166.32 x 109.89 um and the die 170.64 x 114.21 um, the outline that the
goals carry. Release 1.1 is synthesized without ABC's buffers, which
placement's repair puts back, so its final cells lie 14.0% above that
area and the final utilization is 52.1%. A 14% reserve would give a die of
176.42 x 117.99 um at 48%.

The five macros stand in a row along the north edge, mirrored in pairs so that
each pair's pins face one shared 10 um logic channel. The header FIFO and
coefficient buffer are in the west group above the syntax input, the neighbour
row and context store in the middle group above the CABAC coder, and the
output FIFO at the east edge above the packer. The row is 4 x 16.72 + 8.36 =
75.2 um of macros and 20 um of pin channels, which leaves about 18 um for the
two gaps between the groups, each at least twice the 2 um halo.

The pass-through pins sit on the west and east edges at the same heights in
every partition, in a band that starts 1 um below the macros' keep-out. Even
bits use every second M4 track (0.096 um) and odd bits every second M6 track
(0.128 um), so the 128 odd bits set the band at 128 x 0.128 = 16.4 um. The 257
pass-through registers are fenced at the partition's centre inside the band.

Every other port is on the south edge. Its pins are counted below.

================================ ======= =========================================
group                            pins    place
================================ ======= =========================================
qz_data, qz_valid, qz_ready      130     west third
bs_*                             71      east third
ctx_*                            82      middle third
ctl_*, bist_*                    15      middle third
scan_*, test_mode, core_rst_n    19      middle third
core_clk                         1       centre
total                            318
================================ ======= =========================================

South pins use M5, whose pitch is 0.048 um. At a minimum distance of two
tracks a third of the 113 um edge holds about 390 pins, so the 130 quantizer
pins take a third of their space. The partition uses M1 to M6, with signals
routed on M2 to M6.

9.2 Top
-------

Four partitions stand in a row with channels of 10 um (at most 12 um). A top
margin of 10 um at the west, north and east edges holds the port buffers of
the pass-through bus, the register port and the TAP, with the die pins at the
heights of the partitions' pass-through pins.

The top logic strip along the south holds the three top SRAMs upright or
mirrored, never rotated, because a FinFET process allows no 90-degree turn.
The merger buffers face each other across a 10 um pin channel at the centre,
near the AXI4-Stream pins, and the init table stands west of them. The strip
is 2.16 um of margin, the 84 um macro height, two 2 um halos and 8 um of rows
under the partitions, 98.2 um in all. With the plan's 117 x 79 um partitions the
die would be 2 x 10 + 4 x 117 + 3 x 10 = 518 um wide and 98 + 79 + 10 = 187 um
tall. The release 1.1 partition is 170.64 x 114.21 um, so the die is
732.48 x 222.34 um. The
strip's height is set by the macros, so its logic is sparse and stays near
the pins and macros it serves.

The die pins are counted below.

=============================== ======= ================================================
group                           pins    place
=============================== ======= ================================================
qz0_* to qz3_*                  520     south, each group under its partition
axis_*                          149     south, within 40 um of the centre
core_clk                        1       south, centre
core_rst_n, scan_en, test_mode  3       south, within 80 um of the centre
scan_in                         8       south, under u_part0's scan inputs
scan_out                        8       south, 44 to 60 um east of the centre
reg_*, cfg_clk, cfg_rst_n       81      north, within 60 um of the centre
tck, tms, tdi, tdo, trst_n      5       north, within 60 um of the centre
me_in_*                         257     west, at the partitions' pin heights
me_out_*                        257     east, at the partitions' pin heights
total                           1,289
=============================== ======= ================================================

The north pins reach the strip through the channels, with repeaters there. A
10 um channel holds about 200 M5 tracks and 150 M7 tracks, against 86 signals.
Top signals use up to M7, and power M8 and M9.

10. Power and IR
================

Each partition's grid has M1 and M2 followpins and straps on M5 and M6, with
M5 straps over each SRAM's M4 supply pins. Its M6 straps are its supply pins.
The top grid has straps on M7, M8 and M9, dropping onto the partitions' M6
pins. Bumps on M9 sit on a 50 um pitch with VDD and VSS alternating, 15
columns by 5 rows (75 sites) over the 747.3 x 224.8 um die, and each bump's
footprint is given to sign-off as feed points.

The specification allows 3% of static drop on each rail at 1.25 times the
heavier of sustained CABAC coding and scan shift. Static drop scales with
current, so the limit is 3 / 1.25 = 2.4% at the workload's own power. The
levels' drops add. The top grid carries the current of all four partitions and
its own cells through the bump vias and the M9, M8 and M7 straps, while a
partition's current leaves its M6 pins through M5 and the followpins within a
5.4 um strap pitch. The top therefore takes 1.8% (bumps to partition pins and
top cells) and the partition 0.6%. The first IR run checks the split.

The first top run read 4.06% on VDD with 1.6 um M8 and M9 straps at 12.8 um
and M7 at 10.8 um, worst at the partitions' pins. The top grid now has 2.0 um
M8 and M9 straps at 6.4 um and M7 straps at 5.4 um (runs/ec_top_ir.rst).

SRAM power for IR is 1.5 mW for each 256x64 and 128x64, 3 mW for each
256x128 and 4 mW for the 256x256. That is 7.5 mW in each partition, 10 mW in
the top and 40 mW in all. The logic's power, and which workload is heavier,
come from the project's power run of scan shift against the CABAC workload
(``make shift-power``). The CABAC workload is the heavier at both levels, and
scan shift takes 0.55 of its power at the chip (third build,
runs/ec_signoff3.rst).

11. Timing loops
================

The kit's SS tables give about 28 ps (LVT) to 35 ps (RVT) for a two-input NAND
with a fanout of four, and about 65 ps clock to output and 20 ps setup for a
flip-flop at 20 ps input slew. A cycle leaves 1,176 - 35 - 65 - 20 = 1,056 ps
of logic, about 1,000 ps after the 5% derate. That is some 30 ideal gate
delays, and 20 to 25 gate levels once wire and real fanout are counted. Three
loops must close in one cycle.

* CABAC range update. The LPS flag and the four LPS ranges of the bin's state
  are formed a stage earlier, in the context stage. The loop is the range
  register, a 4:1 select of the LPS range by codIRange[7:6], a 9-bit
  subtraction and the one-bit renormalization of the MPS range, or the leading
  zero count of the 8-bit LPS range and a shift by up to 7, then the select by
  bin type. Both ways are about 14 gate levels.
* Context state for back-to-back bins on one context. The next state comes
  from the forwarding register through a 2:1 select, the 64-entry transition
  table and a select by the LPS flag, about 10 gate levels. The LPS ranges of
  both possible next states are looked up in parallel and selected by the bin,
  so the range table leaves the loop.
* Bit packer offset. The offset register feeds every select of a 128-bit
  shift window through two 3-to-8 decodes, whose outputs are buffered across
  the window. Placement times this path with about 230 ps of slack, so the
  register is not replicated. The offset loop is a 6-bit add of the chunk
  length, about 6 gate levels. The shift is a 3-to-8 decode and two 8:1
  AND-OR levels, then the merge with the accumulator and the select by the
  word-complete carry, about 11 gate levels register to register.
  ``bit_cat`` passes at most 64 bits a cycle, so offset and chunk stay within
  127 bits.

12. Test
========

Scan uses mux-D flip-flops, stitched in placement order by the project's own
script. Each partition has 8 chains and the top has 8, balanced within 5% at
each level. Chip chain i runs from ``scan_in[i]`` through partition chain i of
``u_part0`` to ``u_part3`` and then top chain i to ``scan_out[i]``, so every
partition scan input but those of ``u_part0`` is driven by the partition
before it, and ``u_part0``'s by the port, as in the RTL. A lockup latch sits
at each partition's scan output, which also covers the step from ``u_part3``
into the top chain, at the end of each top chain, and wherever a top chain
changes between ``core_clk`` and ``cfg_clk``. The chain enters ``u_part0``
from the die port without a lockup latch, because no flip-flop launches it
there. Only the tester's input timing applies (the 40% budget of the scan
ports, with hold from the port), and the shift-mode hold at ``u_part0``'s
first flip-flops is reported by the top's timing and by flat timing. The
``scan_in`` pins lie under ``u_part0``'s scan inputs, so that no scan input
net runs across the die unbuffered. The ``scan_out`` pins lie at the south
centre, east of the stream output, where the top chains end among the top's
registers: the end latches that drive them stand beside the pins and are
port registers in the functional modes, so they are clocked from the
register tree with the other port registers, one level above its leaves,
since on a leaf of their own they came later than the port registers. TAP
registers and reset synchronizers are not scanned. The design has no clock
gates.

MBIST runs March C- (10N operations for each of two data backgrounds) on all
23 SRAMs at 850 MHz. The TAP writes MBIST_CTRL (start and a 23-bit select),
which crosses to ``core_clk``. The top sequencer starts its own engine and the
partitions' engines and collects done and 23 fail bits, which the TAP keeps
and reads in MBIST_STATUS. The 128-word context store takes part in the lower
half of each address sweep, so every engine finishes together.

In each partition wrapper the read word is compared with the expected
background (``bist_expect``) in the cycle after the read, and only the
mismatch is registered, so one flip-flop holds the result for each SRAM.
Each read data bit gains one gate load, and the compare takes about five
gate levels after the macro's 240 ps clock to output (section 7 gives the
placed slack).
The top's three wrappers register the read word and compare it one edge
later. Both kinds of wrapper set the fail flag on the same edge, so every
engine keeps the same schedule.

The run length is the number of ``core_clk`` cycles for which the
sequencer's ``running`` flag is high, from the edge that launches a run to
the edge that sets done. The sequencer sets and clears ``bist_start`` of
every partition on the same two edges, so the length can also be counted at
the partition ports. A run that selects at least one partition SRAM, and so a
run of all 23, takes exactly 5,127 cycles.

March C- makes 10 operations at each of 256 addresses, and the two
backgrounds give 5,120 operations. Every engine issues one operation a cycle,
with no gap between elements or backgrounds, and makes all 5,120 whatever it
tests, because the context store is addressed within the same sweep. Both
kinds of wrapper set the fail flag of a read on the third edge after its
operation is registered. The partition engines start two edges after the
top's, because each registers ``bist_start`` and then detects its rise, and
they report through their ``bist_done`` register, so they set the length. The
events of a run are given below in edges from the launch edge.

========== ============================================ ============================================
edge       top sequencer and engine                     each partition engine
========== ============================================ ============================================
0          launch: ``running``, ``bist_start`` and the
           top engine set; first operation issued
1          first operation registered                   ``bist_start`` registered
2                                                       run accepted, first operation issued
5,120      last operation registered
5,121      last read at the macros
5,122      read word registered                         last operation registered
5,123      last fail flag update, engine idle           last read at the macros
5,124                                                   mismatch registered
5,125                                                   last fail flag update, engine idle
5,126                                                   ``bist_done`` set
5,127      done set, ``running`` and ``bist_start``
           cleared
========== ============================================ ============================================

The length is therefore 2 + 5,120 + 3 + 1 + 1 = 5,127 cycles: the start
detection in the partitions, one edge for each operation, the last read
through the macro, the mismatch register and the fail flag, then
``bist_done`` and the sequencer's done. A select of top SRAMs alone takes
5,124 cycles, and a select of none takes 3. The synchronizer first samples
the start bit high three edges before the launch, with its second stage and
the pending register in between, so a run that nothing holds back ends 5,130
cycles after that edge, the run time given in the Vsetin-EC interface,
section 9. ``make mbist-chip`` holds every run of all 23 SRAMs to 5,127
cycles at each partition port.
