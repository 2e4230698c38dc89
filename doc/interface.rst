.. ============================================================================
.. interface.rst  Ports, beats, registers and TAP of the entropy coder
.. ============================================================================

==========================
Vsetin-EC interface
==========================

1. Conventions
==============

The coder takes syntax beats from four quantizer ports, codes them in four
partitions and sends the coded bytes on one AXI4-Stream port. It has three
clock domains: ``core_clk`` for coding, ``cfg_clk`` for the register port and
``tck`` for the TAP. Each domain has its own active-low reset pin, and
section 10 gives what each reset does at the ports.

Bit streams are written most significant bit first. A code is given as a
value and a length, and the first bit sent is bit ``len-1`` of the value. In a
64-bit word of the partition output the first byte of the stream is
``data[63:56]``. On the AXI4-Stream output the first byte is ``tdata[7:0]``.

Every valid/ready interface transfers on a rising edge where both are high. A
sender never withdraws valid or changes data before the transfer, except in
reset. Ready depends on registers only.

2. Top-level ports (ec_top)
===========================

The top-level ports are listed below.

================== ===== ======= ========= ==========================================
port               dir   width   clock     function
================== ===== ======= ========= ==========================================
core_clk           in    1       --        core clock, 850 MHz
core_rst_n         in    1       async     core reset
cfg_clk            in    1       --        register port clock, 200 MHz
cfg_rst_n          in    1       async     register port reset
tck                in    1       --        TAP clock, 50 MHz
trst_n             in    1       async     TAP reset, acts with TCK stopped
tms, tdi           in    1       tck       TAP inputs, sampled on the rising edge
tdo                out   1       tck       TAP output, launched on the rising edge
qzN_data           in    128     core_clk  quantizer beat, N = 0 to 3
qzN_valid          in    1       core_clk
qzN_ready          out   1       core_clk
axis_tdata         out   128     core_clk  bitstream output
axis_tkeep         out   16      core_clk  one bit for each byte lane
axis_tlast         out   1       core_clk  last beat of a slice
axis_tdest         out   2       core_clk  partition that coded the beat
axis_tvalid        out   1       core_clk
axis_tready        in    1       core_clk
me_in_data         in    256     core_clk  reference-pixel bus, west edge
me_in_valid        in    1       core_clk
me_out_data        out   256     core_clk  reference-pixel bus, east edge
me_out_valid       out   1       core_clk
reg_req            in    1       cfg_clk   register request (level)
reg_we             in    1       cfg_clk   1 for a write
reg_addr           in    12      cfg_clk   byte address, bits 1:0 ignored
reg_wdata          in    32      cfg_clk
reg_ack            out   1       cfg_clk   register acknowledge (level)
reg_rdata          out   32      cfg_clk   valid while reg_ack is high
scan_en            in    1       --        scan shift enable
test_mode          in    1       --        test mode, bypasses reset synchronizers
scan_in            in    8       --        chain inputs
scan_out           out   8       --        chain outputs
================== ===== ======= ========= ==========================================

The pass-through bus passes ``me_in_*`` to ``me_out_*`` through exactly one
register in each partition, so a beat leaves the east edge exactly four
``core_clk`` cycles after it enters the west edge. This holds in the func,
capture and mbist modes and through any reset. In shift mode the stage's
registers are part of the scan chains and ``me_out_*`` carries chain data.

3. Partition ports (ec_part)
============================

The partition ports are listed below. All are on ``core_clk``.

================== ===== ======= ==============================================
port               dir   width   function
================== ===== ======= ==============================================
core_clk           in    1       core clock
core_rst_n         in    1       raw core reset, synchronized inside
qz_data            in    128     quantizer beat
qz_valid           in    1
qz_ready           out   1
bs_data            out   64      output word, first byte in bits 63:56
bs_bytes           out   4       valid bytes in the word, 1 to 8
bs_last            out   1       last word of a slice
bs_valid           out   1
bs_ready           in    1
me_in_data         in    256     pass-through bus in (west)
me_in_valid        in    1
me_out_data        out   256     pass-through bus out (east), one register
me_out_valid       out   1
ctx_req            out   1       context initialization request (level)
ctx_qp             out   6       slice QP, held while ctx_req is high
ctx_type           out   2       init type: 0 to 2 cabac_init_idc, 3 I slice
ctx_wr_valid       in    1       one context-store word written
ctx_wr_addr        in    7       context-store word address
ctx_wr_data        in    64      eight states, one a byte
ctx_done           in    1       initialization finished (level)
ctl_clear          in    1       clears ctl_error while high
ctl_busy           out   1       high while the partition holds a beat, a
                                 context request or output bits (an open
                                 slice's too), and from CSTART to the flush
                                 of a CABAC slice
ctl_error          out   1       sticky protocol error
bist_start         in    1       MBIST start (level, acted on at its rise)
bist_sel           in    5       SRAMs to test, bit order of section 9
bist_done          out   1       all selected SRAMs tested
bist_fail          out   5       fail flag of each SRAM
scan_en            in    1
test_mode          in    1
scan_in            in    8
scan_out           out   8
================== ===== ======= ==============================================

3.1 Context initialization
--------------------------

Context initialization is a four-phase handshake. The partition raises
``ctx_req`` with ``ctx_qp`` and ``ctx_type`` held, after ``ctx_done`` of the
previous request has fallen. The top writes context-store words 0 to 127 in
that order, one in each of 128 consecutive cycles, and raises ``ctx_done`` in
the cycle after the last write. The partition then drops ``ctx_req``, and
``ctx_done`` falls two cycles later. When no other service is in progress the
first write comes seven cycles after ``ctx_req`` rises.

Byte b of word a (``ctx_wr_data[8b+7:8b]``) holds context 8a+b as
``{0, valMPS, pStateIdx[5:0]}``, where preCtxState = Clip3(1, 126,
((m * Clip3(0, 51, ctx_qp)) >> 4) + n) as in ITU-T H.264 clause 9.3.1.1. The
values m and n come from the init table (section 7.3).

3.2 Partition MBIST
-------------------

The partition acts at the 2nd ``core_clk`` edge after ``bist_start`` rises.
At that edge it clears ``bist_done`` and ``bist_fail`` and starts March C- on
the SRAMs selected by ``bist_sel``. It raises ``bist_done`` at the end of the
run while ``bist_start`` is still high, and drops it when ``bist_start``
falls. With ``bist_sel`` = 0 it raises ``bist_done`` at that edge, without a
run. While any of its SRAMs is under test the partition holds ``qz_ready``
low.

4. Quantizer beats
==================

Every beat that is not coefficient data carries its kind in ``data[127:124]``.
Coefficient beats follow a BLOCK beat and carry raw coefficients. Bits not
named below must be zero. A beat of an unknown kind sets ``ctl_error`` and is
dropped.

========= ====== ====================================================
kind      code   function
========= ====== ====================================================
SLICE     1      starts a slice: standard, QP, init type, geometry
ELEM      2      up to three VLC codeword-pair records
CELEM     3      one CABAC element record
CSTART    4      byte alignment with ones, then start of arithmetic coding
BLOCK     5      residual block header, followed by coefficient beats
MBEND     6      end of a macroblock
END       7      end of a slice: stop bit, byte alignment, last word
========= ====== ====================================================

4.1 SLICE
---------

The SLICE fields are as follows.

============ =========== ==========================================================
field        bits        meaning
============ =========== ==========================================================
std          123:122     0 H.264 CAVLC, 1 H.264 CABAC, 2 VC-1
qp           121:116     slice QP
init_type    115:114     0 to 2 cabac_init_idc, 3 I slice (CABAC only)
mb_cols      113:105     macroblock columns of the stream
first_col    104:97      column of the first macroblock of the slice
============ =========== ==========================================================

In CABAC mode the partition raises ``ctx_req`` with ``qp`` and ``init_type``
when the SLICE beat reaches its scheduler, after every beat before it has been
issued, the bins of an earlier CABAC slice included. In an idle partition
``ctx_req`` rises at the 4th ``core_clk`` edge after the SLICE transfer. The
SLICE beat produces no bits. Every slice ends with an END beat before the next
SLICE.

4.2 ELEM and codeword-pair records
----------------------------------

An ELEM beat holds three 41-bit records, coded in the order record 0, 1, 2.
Record 0 is ``data[40:0]``, record 1 ``data[81:41]`` and record 2
``data[122:82]``. A record with ``vk`` = 0 and ``flen`` = 0 is empty and
produces nothing. ELEM beats are allowed in every standard, and in CABAC mode
only before CSTART (the slice header).

Each record is a codeword pair, a VLC element followed by an FLC element. Its
fields are as follows.

======= ====== ===================================================
field   bits   meaning
======= ====== ===================================================
vk      40:38  VLC kind, below
varg    37:33  argument of the VLC kind
vval    32:16  value of the VLC element, 17 bits
flen    15:12  FLC length
fval    11:0   FLC value, right-aligned
======= ====== ===================================================

The VLC kinds are listed below.

== ============= =====================================================================
vk name          code
== ============= =====================================================================
0  none          no VLC part
1  ue            Exp-Golomb ue(v) of ``vval[15:0]`` (H.264 clause 9.1)
2  se            Exp-Golomb se(v) of ``vval[15:0]`` as two's complement
3  te            te(v) with range ``varg``: one inverted bit when varg = 1, else ue(v)
4  table         code of symbol ``vval[6:0]`` in table ``varg`` (section 4.8)
5  cavlc level   H.264 level_prefix and level_suffix (clause 9.2.2.1) of level
                 ``vval[15:0]`` (two's complement) with suffixLength ``varg[2:0]``.
                 ``varg[3]`` = 1 when the level is the first after fewer than three
                 trailing ones (levelCode is reduced by 2)
6  vc1 runlevel  SMPTE 421M AC run-level code: table ``varg[2:0]``, run
                 ``vval[15:10]``, last ``vval[16]``, level ``{varg[4:3], vval[9:0]}``
                 (12-bit two's complement), with escapes
7  reserved      the whole record, FLC part included, is dropped and sets
                 ``ctl_error``
== ============= =====================================================================

The longest VLC part is 32 bits and the longest pair 44 bits. A record of kind
7 is not counted as a pair. An H.264 level that needs level_prefix above 15
sets ``ctl_error`` and is coded as the largest magnitude of its sign
(level_prefix 15 with level_suffix 4094 for a positive level and 4095 for a
negative one). A VC-1 run and level outside the table are coded with escape
mode 1 where that mode can code them, else with mode 2, else with mode 3,
which uses fixed fields of 6 bits for the run and 11 bits for the level.

4.3 CELEM
---------

A CELEM beat holds one CABAC element, given as bins. It is allowed only after
CSTART in a CABAC slice and before the terminate bin of 1. Its kind is
``ck`` = ``data[123:120]``: 0 BINS, 1 BYPASS, 2 TERM, 3 MVD.

BINS (ck = 0). ``n`` = ``data[119:116]`` regular bins. Bin i is
``data[11*i+10]`` with context index ``data[11*i+9:11*i]``, coded in the order
i = 0 first.

BYPASS (ck = 1). ``n`` = ``data[117:112]`` bypass bins and the value
``data[31:0]``. Bin i is ``value[n-1-i]``.

TERM (ck = 2). One terminate bin, ``data[0]``. A terminate bin of 1 flushes
the arithmetic coder (clause 9.3.4.5), which writes the stop bit.

MVD (ck = 3). One mvd component, binarized as UEG3 with signedValFlag 1 and
uCoff 9 (clause 9.3.2.3). ``data[15:0]`` is the value (two's complement),
``data[25:16]`` the ctxIdxOffset (40 for horizontal, 47 for vertical) and
``data[27:26]`` the ctxIdxInc of bin 0, computed upstream from the
neighbouring absolute mvd sums. Prefix bins 1 to 8 use ctxIdxInc 3, 4, 5, 6,
6, 6, 6, 6. Suffix and sign are bypass bins.

4.4 CSTART
----------

CSTART writes one bits up to the next byte boundary
(cabac_alignment_one_bit), waits until context initialization has finished,
and starts the arithmetic coder with codIRange = 510, codILow = 0 and the
first bit pending.

4.5 BLOCK and coefficient beats
-------------------------------

The BLOCK fields are as follows.

======== ======= ============================================================
field    bits    meaning
======== ======= ============================================================
cat      123:121 0 luma DC (Intra 16x16), 1 luma AC (Intra 16x16), 2 luma 4x4,
                 3 chroma DC, 4 chroma AC, 5 luma 8x8 (CABAC only), 6 VC-1 block
blk      120:117 luma4x4BlkIdx (cat 1, 2), luma8x8BlkIdx (cat 5), chroma 4x4
                 block 0 to 3 (cat 4), 0 otherwise
comp     116     chroma component: 0 Cb, 1 Cr
intra    115     the macroblock is intra coded
table    114:112 VC-1 AC table (cat 6)
ncoef    110:104 coefficients in the list: 16, 15, 16, 4, 15, 64 for cat 0 to 5,
                 1 to 64 for cat 6
======== ======= ============================================================

The BLOCK beat is followed by ceil(ncoef/8) coefficient beats. Coefficient i
of the list, in coding scan order, is in beat i/8, bits
``[16*(i%8)+15 : 16*(i%8)]``, as 16-bit two's complement. Unused places are
zero. An H.264 8x8 transform under CAVLC is sent as four cat 2 blocks, each
carrying one of the interleaved 4x4 scans, with blk the 4x4 index. The
blocks of an H.264 macroblock are sent in the order of the residual syntax
(ITU-T H.264 clause 7.3.5.3), and any of them can be left out.

A block is coded as follows.

* CAVLC (cat 0 to 4): coeff_token with nC from the neighbouring blocks
  (clause 9.2.1), trailing_ones_sign_flag, levels with the adaptive
  suffixLength, total_zeros and run_before (clause 9.2).
* CABAC (cat 0 to 5): coded_block_flag (not for cat 5), significance map,
  coeff_abs_level_minus1 and coeff_sign_flag (clauses 9.3.2 and 9.3.3.1.3),
  frame coding only.
* VC-1 (cat 6): for each nonzero coefficient, a run-level code of the block's
  table with the last flag, as an ELEM record of kind 6 would code it.

4.6 MBEND
---------

The MBEND fields are as follows.

======== ======= ========================================
field    bits    meaning
======== ======= ========================================
pcm      123     the macroblock is I_PCM
skip     122     the macroblock is skipped
intra    121     the macroblock is intra coded
======== ======= ========================================

MBEND closes the macroblock's neighbour data (section 5) and advances the
column. It produces no bits. The interface has no path for PCM samples after
a CABAC flush, so an I_PCM macroblock in a CABAC slice is sent as its mb_type
bins, which end with the terminate bin of 1, and an MBEND beat with pcm = 1.
Only END can follow it. Under CAVLC the samples are sent as ELEM records.

4.7 END
-------

In a CAVLC or VC-1 slice, ``data[123]`` = 1 writes the rbsp_stop_one_bit.
Zero bits then fill to the next byte boundary, and the last word leaves with
``bs_last`` and its byte count. In a CABAC slice ``data[123]`` is ignored,
because the flush of the terminate bin of 1 writes the stop bit. If no
terminate bin of 1 came before END, END codes one and sets ``ctl_error``.

4.8 VLC tables
--------------

The table numbers of VLC kind 4 are listed below. The contents come from one
source file with its generator, cited by clause and table of H.264.

======== =====================================================================
table    contents (symbol)
======== =====================================================================
0 to 3   coeff_token, 0 <= nC < 2, 2 <= nC < 4, 4 <= nC < 8, 8 <= nC
         (symbol TotalCoeff*4 + TrailingOnes)
4        coeff_token, nC = -1 (chroma DC)
6 to 20  total_zeros for TotalCoeff 1 to 15, 4x4 blocks (symbol total_zeros)
21 to 23 total_zeros for TotalCoeff 1 to 3, chroma DC 2x2
24 to 30 run_before for zerosLeft 1 to 6 and above 6 (symbol run_before)
======== =====================================================================

VC-1 AC tables 2 (mid rate, intra) and 6 (mid rate, inter) of SMPTE 421M
clause 11 are implemented, for VLC kind 6 and for cat 6 blocks alike.

4.9 Value limits
----------------

The limits below keep every code within the coder's fields. An input outside
them has no defined output, and the reference model refuses it.

===================== ================================================================
item                  limit
===================== ================================================================
SLICE                 qp 0 to 51, mb_cols 1 to 256, first_col below mb_cols
slice                 at least one byte of output, and a CABAC slice holds one CSTART
ue(v)                 ``vval[15:0]`` at most 65,534
se(v)                 -32,767 to 32,767
te(v), varg = 1       value 0 or 1
table code            table 0 to 4 or 6 to 30, symbol present in the table
CAVLC level           nonzero, suffixLength 0 to 6, magnitude at least 2 when reduced
VC-1 run-level        table 2 or 6, run 0 to 63, level -2,047 to 2,047 and nonzero
FLC part              ``flen`` 0 to 12, bits of ``fval`` at and above ``flen`` zero
BINS, BYPASS          n = 1 to 8 regular bins, n = 1 to 32 bypass bins with the value's
                      bits at and above n zero
MVD                   bin-0 ctxIdxInc 0 to 2
bitsOutstanding       at most 65,535 (a longer run sets ``ctl_error`` and the output
                      is wrong)
===================== ================================================================

A SLICE inside a slice, an ELEM after CSTART, a CELEM outside the arithmetic
coded part, and a CSTART outside a CABAC slice or repeated in one, are out of
order and set ``ctl_error``. All but the SLICE are dropped, and the SLICE
starts a new slice. The reference model refuses these inputs, so the output
bytes after such a beat are not specified up to the next END. The partition
keeps taking beats, and the slices after that END are coded exactly.

5. Neighbour data
=================

Each partition keeps, for every macroblock column, the bottom-row data of the
macroblock above in the neighbour-row SRAM, and the right-column data of the
macroblock to the left in registers. A neighbouring macroblock is available
when it lies inside the stream's columns and belongs to the current slice.
For every 4x4 luma block and every 4x4 chroma block the data holds TotalCoeff
(CAVLC) and coded_block_flag (CABAC). For the macroblock it holds the luma DC
and chroma DC coded_block_flags and the I_PCM flag. A block that was not sent
counts as TotalCoeff 0 and coded_block_flag 0. A cat 5 block counts as
coded_block_flag 1 for its four 4x4 blocks. An I_PCM macroblock counts as
TotalCoeff 16 and coded_block_flag 1 everywhere.

* nC (CAVLC) is formed as in clause 9.2.1 from the left and upper blocks,
  (nA + nB + 1) >> 1 when both are available, and nC = -1 for chroma DC.
  Luma DC (cat 0) uses the neighbours of block 0.
* The coded_block_flag ctxIdxInc (CABAC) is condTermFlagA + 2 *
  condTermFlagB. A flag is the intra bit of the current block when that
  neighbour macroblock is unavailable, 1 when it is I_PCM, and its stored
  coded_block_flag otherwise.

6. Output
=========

6.1 Partition words
-------------------

The partition output word carries 64 bits of the slice's stream. ``bs_bytes``
is 8 except on the last word of a slice, which has ``bs_last`` and 1 to 8
bytes. Unused bytes of the last word are zero.

6.2 Merger services
-------------------

The merger takes words from the partitions in services. A service is granted
round-robin to a partition with ``bs_valid`` high, starting after the
partition served last (partition 0 first after reset). It takes that
partition's words until one of these ends it:

* the partition's last word of a slice,
* a cycle in which the partition offers no word,
* more than 952 bytes counted after emulation prevention, that is fewer than
  72 of 1,024 bytes left (the count lags by up to six words of at most
  12 bytes),
* the start of MBIST.

A service therefore stages at most 64 AXI4-Stream beats. Each of the two
256x128 buffers holds four service slots of 64 beats. New services go to one
buffer while the other drains, and the buffers swap once every queued service
is in the fill buffer. An 8-entry queue keeps the services in the order they
were granted, and they leave the AXI4-Stream port in that order.

Each partition's bytes, from the first byte after a SLICE beat to the last,
form one NAL payload. The merger inserts an emulation-prevention byte 0x03
after every two zero bytes that are followed by a byte of 0x00 to 0x03. The
zero count is kept for each partition across services and cleared after each
last word.

6.3 AXI4-Stream beats
---------------------

A service leaves as a run of 128-bit beats, not interleaved with other
services, with ``axis_tdest`` set to the partition. Bytes are packed from lane
0 with ``tkeep`` set for each valid byte, and only the last beat of a service
can be partial. ``axis_tlast`` marks the beat that holds a slice's last byte,
which is always the last beat of its service. Services of different
partitions interleave, so the order of the partitions' streams relative to
each other is free, and each partition's own byte order is kept.

7. Register port
================

7.1 Handshake
-------------

A request is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` held. The port
performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a
read. The host drops ``reg_req``, and the port drops ``reg_ack``. The host
raises no new request while ``reg_ack`` is high. An access that does not reach
the init table is acknowledged at the first ``cfg_clk`` edge that samples
``reg_req`` high, except that INIT_DATA accesses wait as given in section
7.4. An access that reaches the init table is acknowledged only after the SRAM
access in the core domain has been made.

7.2 Registers
-------------

The registers are listed below.

================ ====== ====== ==========================================================
register         offset access function
================ ====== ====== ==========================================================
ID               0x000  RO     0x4543_0100
SCRATCH          0x004  RW     32 bits, reset 0
STATUS           0x008  RO     status bits, below
CONTROL          0x00C  RW     [3:0] clear the error of each partition while 1, reset 0
INIT_ADDR        0x010  RW     [7:0] init-table word, [10:8] 32-bit lane, reset 0
INIT_DATA        0x014  RW     init-table window (section 7.4)
================ ====== ====== ==========================================================

Reads of other offsets and of bits not listed return 0, and writes to them
are ignored. Both are acknowledged.

The STATUS bits are listed below. Bits 0 to 7 and 9 come from the core domain
through two-stage synchronizers, so they follow the core by up to three
``cfg_clk`` cycles.

====== ============================================================================
bit    meaning
====== ============================================================================
3:0    ``ctl_busy`` of partition 0 to 3
7:4    ``ctl_error`` of partition 0 to 3
8      init-table window busy: a request is pending or the core side of the window
       is not idle. Reads 1 while the core is in reset.
9      MBIST running
====== ============================================================================

7.3 Init table
--------------

The init table holds 256 words of 256 bits. Word ``64*t + c/16`` holds the
initialization values of contexts c to c+15 for init type t (0 to 2
cabac_init_idc, 3 I slice). Context ``c`` uses bits ``[16*(c%16)+15 :
16*(c%16)]``, m in the upper and n in the lower byte, both two's complement.
The table is not reset and keeps its contents through every reset, but MBIST
of the table (select bit 20) leaves them undefined.

7.4 Init-table window
---------------------

The window works through a 256-bit staging word. A write of INIT_DATA puts the
data into lane INIT_ADDR[10:8] of the staging word, and a write to lane 7 then
writes the whole staging word to the init table at INIT_ADDR[7:0]. A read of
INIT_DATA at lane 0 first reads the word at INIT_ADDR[7:0] into the staging
word. A read at lanes 1 to 7 returns the staging word. Each INIT_DATA access
then advances the lane, and the word after lane 7. The staging word has no
reset, so reads of lanes 1 to 7 are undefined until lane 0 of a word has been
read or those lanes have been written.

An init-table access is a request to the core domain. The core serves it as
the fifth requester of context initialization (section 11). INIT_DATA
accesses are not accepted while STATUS[8] would read 1, so a new access waits
until the previous one has finished on both sides.

A reset of the cfg domain alone keeps a raised request up until the core
acknowledges it. The access is then made exactly once by the core and is not
acknowledged to the host, and INIT_DATA accesses after the reset wait until
it has finished. The request is cleared in reset only while the core is in
reset too, which sets the power-up rule of section 10.2.

8. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
scan. It departs from the standard in three points. TDO is launched on the
rising edge of TCK, because a falling-edge launch leaves no time in the 10 ns
port budget. Every TAP register, including the instruction register, updates
on rising edges only. TDO is driven 0 outside Shift-DR and Shift-IR in place
of high impedance.

Because TDO changes on the rising edge of TCK, at which a following TAP
samples its TDI, the chip must retime TDO on the falling edge of TCK before
it reaches another TAP or a pad.

The instructions are listed below.

============= ====== ======== =====================================================
instruction   code   DR bits  function
============= ====== ======== =====================================================
IDCODE        0x1    32       0x1EC7_0001 (selected in Test-Logic-Reset)
MBIST_CTRL    0x8    24       [23] start (level), [22:0] SRAM select, reset 0
MBIST_STATUS  0x9    24       [23] done, [22:0] fail, read only
BYPASS        0xF    1        selected by every other code as well
============= ====== ======== =====================================================

Capture-IR loads 0001. Capture-DR of MBIST_CTRL loads its current value, and
Update-DR writes it. Capture-DR of MBIST_STATUS loads the status, and its
Update-DR changes nothing. BYPASS captures 0. TDO holds the bit that the next
rising edge of TCK samples. MBIST_CTRL is cleared by ``trst_n`` and in
Test-Logic-Reset. The TAP controller, the instruction register and the data
registers are reset asynchronously by ``trst_n``, so TRST* acts with TCK
stopped.

9. MBIST
========

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down
r0) on every selected SRAM at core speed, once with the data background all
zeros and once with all ones. SRAM select and fail bits are numbered as
follows.

====== ============================================
bit    SRAM
====== ============================================
5p+0   partition p coefficient buffer (256x64)
5p+1   partition p header FIFO (256x64)
5p+2   partition p neighbour row (256x64)
5p+3   partition p output FIFO (256x64)
5p+4   partition p context store (128x64, two port)
20     init table (256x256)
21     merger buffer 0 (256x128)
22     merger buffer 1 (256x128)
====== ============================================

A run is started by writing MBIST_CTRL with start = 0 and then with start = 1
and the select. The core acts on the rising edge of the synchronized start bit
and runs every selected SRAM in parallel. A run takes about 5,130
``core_clk`` cycles (6.0 us), and a select of 0 completes within a few cycles
with no fail bit. The select crosses to ``core_clk`` unsynchronized and is
sampled when the run starts, so MBIST_CTRL must not be written again until
MBIST_STATUS shows the run done, except to queue one run by writing start = 0
and then 1 during a run. The queued run follows the current one with the
select written with that start, and MBIST_CTRL must then not be written until
it is done. A start edge in the first 16 ``core_clk`` cycles after a core
reset is held until they have passed. A start edge while the core is in reset
is lost, and start must then be written 0 and 1 again.

A start edge that arrives while an init-table access of the register port is
in progress is held until the core has finished that access, that is until the
window request has fallen in the core domain, a few ``core_clk`` cycles after
``reg_ack`` rises. A read of INIT_DATA therefore returns the word as it was
before the run. An access whose request reaches the core after the start edge
waits until the run has finished (section 11). When the start and the access
are raised within a few cycles of each other, either order can result, so the
read returns either the loaded word or, after the run, undefined data. If
``cfg_clk`` stops during such an access, the start waits until it runs again.

MBIST_STATUS is kept in the TAP. It is cleared while the core reports a run in
progress, and loaded with done = 1 and the 23 fail bits while the core reports
a finished run. It follows the core through two-stage synchronizers and
loads only a word that two successive samples agree on, so it lags by up to
four TCK cycles. The outcomes around it are as follows.

* A core reset after a run leaves the result readable.
* A core reset in mid-run aborts the run, and done stays 0.
* ``trst_n`` in mid-run clears MBIST_STATUS, and the run completes and loads
  its result.
* ``trst_n`` after a run clears MBIST_STATUS, and the result of that run is
  loaded again within four TCK cycles, because the core still reports it.
* While a queued run waits, MBIST_STATUS shows the result of the run before
  it.

During a run the merger sends nothing and takes no new service, and context
initialization starts no new service. A partition with any SRAM selected holds
``qz_ready`` low. MBIST must be run with the coder idle, that is STATUS[3:0] =
0 and no AXI4-Stream beat pending. Data held in a tested SRAM is lost, and the
init table must be loaded again after a run that selected it.

10. Resets
==========

10.1 Reset of each domain
-------------------------

The reset pins act as follows at the ports. No port accepts a transfer while
the logic behind it is in reset.

============ ===========================================================================
reset        port behaviour
============ ===========================================================================
core_rst_n   The top's core-domain logic enters reset at the first ``core_clk`` edge after
             the pin falls, so ``axis_tvalid`` is low and ``axis_tkeep``, ``axis_tlast`` and
             ``axis_tdest`` are 0 from that edge. Each partition is
             in reset by the 8th edge after the pin falls, so ``qzN_ready`` is low from
             that edge at the latest. The top leaves reset at the 2nd edge after the pin
             rises and every partition by the 10th. The same partition bounds hold at a
             partition's own ``core_rst_n``. The pin must stay low for at least
             8 ``core_clk`` cycles, so that every partition is in reset before the top
             leaves it. A beat that was pending on the AXI4-Stream port is withdrawn, and
             the slices that were open are lost. After the reset the first bytes of each
             partition belong to a new slice, and each quantizer stream must start again
             with a SLICE beat. An init-table access in progress is acknowledged
             once, and the core may make it a second time after the reset.
cfg_rst_n    ``reg_ack`` falls as soon as the pin falls. The register file returns to its
             reset values at the first ``cfg_clk`` edge, except the staging word. The
             port leaves reset at the 2nd ``cfg_clk`` edge after the pin rises.
trst_n       The TAP enters Test-Logic-Reset at once, with or without TCK. The pin must
             rise at least 10 ns before a rising edge of TCK.
============ ===========================================================================

The pass-through bus is not reset and keeps its latency through every reset.
Its registers hold unknown values until four ``core_clk`` edges after the
clock starts.

10.2 Power-up
-------------

At power-up ``cfg_rst_n`` and ``core_rst_n`` must be low together, with both
clocks running, for at least one ``core_clk`` cycle plus three ``cfg_clk``
cycles, because the window request of section 7.4 is cleared only while both
domains are in reset. ``trst_n`` must be pulsed low, or TCK run with TMS high
for five cycles, before the TAP is used. STATUS[8] reads 1 until the core has
left reset.

10.3 First cycle after a reset
------------------------------

A transfer offered in the first cycle after a reset has the outcome below.

=============================== =====================================================================
access                          outcome
=============================== =====================================================================
quantizer beat, core reset      A beat offered in the first core cycle after the reset waits until
                                ``qzN_ready`` rises, at the first edge after the partition leaves
                                reset, and is then taken and coded.
register access, cfg reset      An access held across the end of the reset is accepted at the first
                                ``cfg_clk`` edge at which the port is out of reset, so ``reg_ack``
                                rises at the 3rd ``cfg_clk`` edge after ``cfg_rst_n`` rises. A write
                                takes effect at that edge.
register access, core reset     Accesses other than INIT_DATA are served at once. An INIT_DATA access
                                waits until STATUS[8] would read 0, and is then made once.
TAP access, ``trst_n``          The first rising edge of TCK after ``trst_n`` rises is acted on. With
                                TMS low the TAP moves to Run-Test/Idle and then works normally.
=============================== =====================================================================

11. Requests that meet on one resource
======================================

Where two requests can meet on one address or resource, the outcome is as
follows.

=============================== =====================================================================
requests                        outcome
=============================== =====================================================================
register access during MBIST    Register accesses are served as usual and STATUS[9] reads 1. An
                                access that reaches the init table waits until the run has finished
                                and is then made. A start edge that meets an init-table access in
                                progress waits until the access has finished (section 9).
two context-init requests       A request that arrives while another partition is being initialized
                                is captured and served after the current service, which is never
                                interrupted. The five requesters (partitions 0 to 3, then the
                                init-table window) are served round-robin, starting after the one
                                served last, and partition 0 first after reset. A queued service
                                starts 134 cycles after the previous one, so a request waits at most
                                four partition services and one window access.
two VLC engines, one table      Record order and the bitstream are unchanged. Of the records of an
                                ELEM beat that need the shared table (specification, section 2.2),
                                the first does not wait and each further one waits one cycle more
                                than the one before it, so a third shared request waits two cycles.
one context-store word          A read and a write of one word on one edge return the old word. The
                                coder forwards its three updates that are not yet readable, so every
                                bin sees the state left by the previous bin on its context at any
                                distance. Writes are byte-masked, so the other seven contexts of the
                                word are kept. Initialization writes come only between ``ctx_req``
                                and ``ctx_done``, while the coder is idle, so they never meet a coder
                                access.
AXI4-Stream back-pressure       ``axis_tvalid`` and the beat stay unchanged until ``axis_tready`` is
                                high, and no beat is lost or repeated. Once both buffers are full the
                                merger takes no word, the partitions' output FIFOs fill, and then
                                ``qzN_ready`` stays low. Any pattern of ``axis_tready`` is allowed.
words of several partitions     One service is granted, and the other partitions wait for later
                                services (section 6.2).
first cycle after a reset       Register accesses and quantizer beats in the first cycle after each
                                reset are given in section 10.3.
=============================== =====================================================================
