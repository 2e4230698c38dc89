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

2. Hand-off contents
====================

The hand-off holds the views below for both levels. Every view marked built
is made by the Makefile from a checkout (``make gds-part views-part gds-top
views-top``),
and one marked in place is a file of the repository. Neither level is signed
off yet, so every built view is a first-pass view.

====================== ============================================================ ===========
view                   content                                                      status
====================== ============================================================ ===========
GDS                    layouts of ``ec_part`` and ``ec_top``, the partition merged   built
                       into the top's
LEF of ec_part         abstract of the routed partition, blocked layers bloated     built
LEF of ec_top          abstract of the whole block, blocked layers bloated          built
Liberty of ec_part     SS, TT and FF models of the routed partition, each written   built
                       in a session of its own from extracted parasitics
Liberty of ec_top      SS, TT and FF models of the whole block on the partition's   built
                       view of the same corner, each in a session of its own
synthesized netlists   both levels, from the RTL                                    built
final netlists         both levels with clock trees, chains and repair              built
SPEF                   extracted parasitics of both levels                          built
SDC                    ``ec_part.sdc`` and ``ec_top.sdc``, one file for every mode  in place
                       (func, shift, capture, mbist), chosen by ``SIGNOFF_MODE``
scan chain order       8 chains at each level, in placement order                   built
                       (``scan_chains.txt`` beside each level's final database)
TAP and MBIST          description of instruction codes, data registers, select     in place
                       and fail bits (Vsetin-EC interface, sections 8 and 9)
SRAM models            port models of the four macro types, with stuck-bit fault    in place
                       injection for MBIST tests
====================== ============================================================ ===========

The SRAMs have typical-only timing views, derated 10% each way, so every
timing figure through them is an estimate.

3. Clocks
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

4. Reset sequencing at power-up
===============================

Each clock domain has its own active-low reset pin. Power-up follows the
steps below, and the timing rules cited are in the interface, section 10.

1. Apply power with ``core_rst_n``, ``cfg_rst_n`` and ``trst_n`` low.
2. Start ``core_clk`` and ``cfg_clk`` and keep both resets low together for
   the overlap that section 10.2 of the interface requires, and
   ``core_rst_n`` for its minimum width.
3. Release ``trst_n`` with TCK stopped, or early enough before a TCK edge.
4. Release ``cfg_rst_n`` and ``core_rst_n`` in either order.
5. Run MBIST through the TAP if wanted, then load the init table (section 5).
6. Start the quantizer streams, each with a SLICE beat.

A later reset of one domain alone is allowed at any time. A core reset loses
the open slices, so each quantizer stream restarts with a SLICE beat and the
stream sink discards any slice of each ``axis_tdest`` that had no
``axis_tlast`` before the reset. The init table keeps its contents through
every reset.

5. Init table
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

6. Pass-through bus
===================

The motion-estimation block's 257-bit reference-pixel bus (``me_in_data``,
``me_in_valid``) enters on the west edge and leaves on the east edge
(``me_out_*``) with a fixed latency of four ``core_clk`` cycles, one register
in each partition. The stage has no reset and no clock gate, so the latency
holds through every reset of the coder. In shift mode its registers are part
of the scan chains. The die pins sit at the same heights on both edges, so the
bus runs straight through the block on M4 and M6.

7. Port budgets at the die edge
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
scan_in, scan_en, test_mode     core_clk   in           40% of period  south
scan_out                        core_clk   out          40% of period  south, under u_part3
core_rst_n                      async      in           none           south
cfg_rst_n, trst_n               async      in           none           north
=============================== ========== ============ ============== =======

The inputs are timed from the driving strength of a BUFx2 cell and the
outputs into 5 fF. In func and mbist the resets reach only their
synchronizers. In shift and capture ``test_mode`` bypasses the synchronizers,
so the tester times ``core_rst_n`` and ``cfg_rst_n`` like scan inputs.

8. Power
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
configuration as feed points.

9. Test
=======

The block has 8 scan chains, each running from ``scan_in[i]`` through top
chain i and partition chain i of ``u_part0`` to ``u_part3`` to
``scan_out[i]``. The chip drives ``scan_en`` and ``test_mode``, and in shift
mode it feeds ``core_clk`` and ``cfg_clk`` from one tester clock. Lockup
latches inside the block cover the changes of clock along a chain, so the
chip adds none at the block's scan ports.

The chains are simulated on the gate netlists in shift mode
(``tools/scan_shift.sh``, or ``make scan-shift``). The run holds
``test_mode`` and ``scan_en`` at 1, clocks ``core_clk`` and ``cfg_clk``
together at 100 MHz, and shifts every chain with 0011 repeating, with a
walking one, and with a pseudo-random load that must unload intact after the
clock has been held low. Each chain must be exactly as long as its flops in
the scan chain order files, top chain i plus four times partition chain i,
and it inverts once for each flop because every link leaves its flop through
QN. The lockup latches add no shift cycle, because each is transparent while
its clock is low. A chip run takes about four minutes with Verilator, and
``-s icarus`` gives a four-state run that also reports unknown values, in
about an hour.

MBIST is run from the TAP at core speed, with ``test_mode`` and ``scan_en``
low. It needs the coder idle, and it leaves the tested SRAMs' contents
undefined, so the init table is loaded again after it (section 5).
