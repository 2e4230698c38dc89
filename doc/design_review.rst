.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

====================
Design review record
====================

1. Scope
========

The plan was reviewed against the specification by reviewers who had no part
in it. Each fault below was shown with a failing case and was then fixed in the
plan, or is marked open. The last column names what covers the fix. A name
such as ``bench workload`` is a run of the top-level testbench (``+test=``
followed by the name). Other entries are checks of the flow or sign-off runs,
and those not yet written or run are marked so.

2. Faults of the first review
=============================

The faults of the first review are listed in the following table.

===== ======== ==================================================== =========================================================== ============================================
id    severity failing case                                         fix                                                         covered by
===== ======== ==================================================== =========================================================== ============================================
R1    high     An 8x8 significance map reuses context 418 three     ``cabac_ctx`` forwards every update not yet readable        bench ``workload``, ``cabac_mix``
               bins later. With registered SRAM inputs and outputs  (three), matched on the full context index, and writes back
               the third update is still in flight, and only two    through the byte mask
               were forwarded.
R2    high     A core reset alone after a boot-time MBIST turns a   MBIST start is a level bit cleared by Test-Logic-Reset and  bench ``resets``
               stale toggle into a new start and clears the init    ``trst_n``. The core acts on its synchronized rising edge,
               table during coding.                                 and the edge register follows the level during core reset.
R3    high     TRST* pulsed with TCK stopped leaves the             TAP controller, instruction and data registers are reset    bench ``tap``
               synchronously reset TAP registers at power-up        asynchronously by ``trst_n`` and are not scanned.
               values, which can start MBIST.
R4    high     CABAC mvd bin 0 needs upper absolute mvd values (96  Each mvd record carries its bin-0 ctxIdxInc, and the        bench ``cabac_mix``, ``workload``
               bits) that do not fit the 64-bit neighbour word.     neighbour row keeps counts and flags only
R5    high     With the partition row flush with the die edges the  A margin of about 10 um at the west, north and east edges   floorplan check of the top channels;
               257 pass-through pins can be neither reached nor     for port buffers, with die pins at the partitions' pin      sign-off electrical of ``ec_top``, which
               buffered.                                            heights                                                     finds a buffer at every switching port
                                                                                                                                (third build, runs/ec_signoff3.rst). The
                                                                                                                                margins and die pin sides are not checked by
                                                                                                                                a script.
R6    high     TDO launched on the falling edge leaves no time in   TDO from a rising-edge register, a stated departure from    bench ``tap`` for the protocol; sign-off
               the 10 ns budget.                                    IEEE 1149.1 timing                                          timing of ``tdo`` in every mode, met (third
                                                                                                                                build, runs/ec_signoff3.rst)
R7    medium   Single-port macros halve the output FIFO and         Cut-through registers in ``hdr_fifo`` and ``out_fifo``. The bench ``vlc_rate``, and bench ``cavlc`` for
               coefficient buffer rates.                            VLC rate is measured on element beats through the header    a macroblock of full blocks (its rate is not
                                                                    path, and the coefficient-path bound is derived in the      yet printed)
                                                                    specification.
R8    medium   A 4x4 scanner cannot code 8x8 blocks without         Coefficients arrive in coding scan order, summaries are     bench ``vc1``, ``cavlc``, ``cabac_mix``
               rereading or 64 registers.                           formed as words are written, and ``blk_scan`` reads forward
                                                                    or backward.
R9    medium   No lockup latch where a top chain enters             Lockup latch at the end of each top chain                   scan chain checks of both levels, chip scan
               ``u_part0``, so shift hold fails across the trees.                                                               shift simulation, shift-mode hold at both
                                                                                                                                levels (third build, runs/ec_signoff3.rst);
                                                                                                                                the latch stays at the end of each top chain
                                                                                                                                after L1
R10   medium   A reset pass-through stage drops beats during a core ``me_stage`` has no reset and no clock gate                 bench ``passthrough`` (func and capture),
               reset.                                                                                                           ``resets``
R11   medium   With ``scan_en`` held at 1 in the flow, gated        The flow's repair runs with ``scan_en`` and ``test_mode``   sign-off hold timing in shift mode at both
               registers' shift paths get no hold repair.           free, and sign-off's modes hold them.                       levels, met (third build,
                                                                                                                                runs/ec_signoff3.rst)
===== ======== ==================================================== =========================================================== ============================================

3. Faults of the second review
==============================

A second reading of the plan found the cases below. Each was settled before
the RTL that it concerns was written.

===== ======== ==================================================== =========================================================== ============================================
id    severity failing case                                         fix                                                         covered by
===== ======== ==================================================== =========================================================== ============================================
S1    high     Toggle handshakes with toggles loaded from the other Crossings use four-phase level handshakes. The host is      bench ``resets``, ``regs``
               side during reset acknowledge an access that the     acknowledged only after the core side has made the SRAM
               core never made, or repeat one after a cfg reset.    access. The window request survives a cfg reset alone and
                                                                    is cleared only while both domains are in reset, and the
                                                                    port starts no window access while the core side is busy.
S2    high     Three 28-bit escape levels at packer offset 63 need  ``bit_cat`` passes at most 64 bits a cycle to the packer    bench ``mixed`` (beats of three pairs of 28
               147 bits and complete two words in one cycle.        and holds the rest, so offset and data stay within 127      bits or more at all 64 word offsets, held
                                                                    bits.                                                       by a model test), bench ``cavlc``
S3    high     Filling a 4,096-byte merger buffer from one slow     A service ends on the slice's last word, a cycle with no    bench ``workload``, ``mixed``
               CABAC stream leaves the other partitions unserved    word from the partition, or fewer than 72 of 1,024 bytes
               for about 49,000 cycles and halves their bin rate.   left, so it stages at most 64 beats.
S4    high     Top SRAMs rotated by 90 degrees are not allowed in a Top SRAMs are placed upright or mirrored only, and the top  floorplan check (top orientation)
               FinFET process and would pass DRC and LVS unseen.    strip is at least the 84 um macro height plus clearance.
S5    medium   TDO is launched on the rising edge of TCK (R6). A    The chip retimes TDO on the falling edge of TCK before it   integration notes, section on test; the
               TAP or pad that follows it in a chip or board chain  reaches another TAP or a pad. The interface and the         retiming register is the chip's and is not
               samples on the same rising edge, so TDO changes at   integration notes say so.                                   part of this block's runs
               the edge at which the next device samples it, a hold
               race between the two.
===== ======== ==================================================== =========================================================== ============================================

4. Faults found in the RTL
==========================

Reading the RTL against the interface found the cases below. The first was
shown in a simulation of the top's register port, context initialization and
MBIST sequencer with the project's SRAM model.

===== ======== ==================================================== =========================================================== ============================================
id    severity failing case                                         fix                                                         covered by
===== ======== ==================================================== =========================================================== ============================================
T1    medium   The host reads INIT_DATA lane 0 of word 9. The TAP   Fixed. ``mbist_seq`` launches only while the window         bench ``regs``, MBIST starts stepped across
               start, with the init table selected, reaches the     handshake of ``ctx_init`` is idle (``win_busy`` low), from  an INIT_DATA read of lane 0
               core a few cycles after ``ctx_init`` has             the rise of its request to the fall of its acknowledge.
               acknowledged the read, and MBIST takes the SRAM      The request rises before any window access can start and
               before the register port samples the word. The first falls after the register port has taken the word, so an
               March writes read out the old words 0, 1, 2 and on,  access that starts in the cycle of the launch is covered
               and the host gets lane 0 of word 5.                  too. The interface now says that the start waits.
T2    low      In shift mode the pass-through registers, which are  The interface states the fixed latency for the func,        bench ``passthrough``
               scan flops, shift chain data, so ``me_out_*`` does   capture and mbist modes. The stage stays in the chains, so
               not carry ``me_in_*`` four cycles later as the plan  that capture tests its paths.
               stated for every mode.
T3    low      ``ctx_init`` ends a window access without an         Fixed. The register and its branch are removed, so a        bench ``regs`` and ``resets``, whose window
               acknowledge when the request has fallen. The request window access always ends with its acknowledge.             accesses pass through the changed states
               falls only after that acknowledge, and both units
               share the core reset, so ``window_dropped`` is 0 in
               every run and a mutant that ties it to 0 survives
               every bench run.
===== ======== ==================================================== =========================================================== ============================================

5. Faults found after the first full pass
=========================================

Reading the third build against the plan found the cases below. They change
the chip scan chain order and the partition's views.

===== ======== ==================================================== =========================================================== ============================================
id    severity failing case                                         fix                                                         covered by
===== ======== ==================================================== =========================================================== ============================================
L1    high     Chip chain i ran top chain i, then u_part0 to        Chip chain i runs scan_in[i], partition chain i of u_part0  equiv and rtl at the top pass in the closing
               u_part3. After stitching, u_part0/scan_in[i] is      to u_part3, then top chain i to scan_out[i]. Every          run of 79edbf6 (runs/ec_signoff5.rst), and
               driven by the last top flop through its lockup       partition scan input keeps its RTL driver and only scan_out so do the top scan chain check and the chip
               latch, while the RTL and the synthesized netlist     is rewired, which [[inserted]] lists. Each partition's own  scan shift simulation on its final netlists.
               drive it from the port scan_in[i]. The equiv and rtl scan-output lockup latch covers the step from u_part3 into  Shift-mode timing: flat timing passes in
               checks compare macro inputs in functional mode and   the top chain.                                              shift mode at SS and FF on that run
               their [[inserted]] entry lists ports only, so the                                                                (runs/flat_timing.rst).
               top could never pass them.
L1a   medium   With the scan_in pins at the die's south centre, the The scan_in pins are placed under u_part0's scan input      the partition's views carry the 320 ps limit
               eight nets to u_part0's scan pins run 270 to 480 um  pins. The partition's views carry the slew limit that the   on every input; the top's electrical check,
               unbuffered, with about 390 ps of slew at the far end partition was signed off with on every input pin.           which reads them, passes in the closing run
               against the kit's 320 ps. The partition's views                                                                  of 79edbf6 (runs/ec_signoff5.rst).
               carried no slew limit on those pins, so neither
               level's electrical check saw it.
L1b   low      No lockup latch where the chain enters u_part0 from  The entry is from a die port with no launching flop, so     shift-mode hold at u_part0's first flops:
               the port, while the plan asks for one wherever a     only the tester's input timing applies (40% budget, hold    the top's sign-off slack check, which times
               chain crosses a partition boundary. A top latch      from the port). The specification says so, and shift-mode   shift mode, and flat timing in shift mode
               there would rewire u_part0/scan_in again.            hold at u_part0's first flops is reported.                  pass in the closing run of 79edbf6
                                                                                                                                (runs/ec_signoff5.rst,
                                                                                                                                runs/flat_timing.rst).
===== ======== ==================================================== =========================================================== ============================================

6. Risks of the table partitioning
==================================

The table partitioning of the specification, section 2.2, moves the long
coeff_token and run_before codes from the engines' local tables to the shared
total_zeros table and its stall. Its risks are listed in the following table.

===== ======== ==================================================== =========================================================== ============================================
id    severity failing case                                         fix                                                         covered by
===== ======== ==================================================== =========================================================== ============================================
P1    high     Three records of one beat need the shared table (a   The stall of the total_zeros table is kept for the whole    bench cavlc, whose slices end with every
               long coeff_token code, a total_zeros and a long      shared table: the later lane and every lane after it wait,  symbol of every H.264 table in each of the
               run_before code). The second and third must wait one and the next beat is taken only when the last lane has      three record places, so that beats with two
               and two cycles and still reach the packer after the  issued.                                                     and three shared requests occur, long codes
               first, in lane order.                                                                                            among them; bench vlc_rate and mixed
P2    high     A code that is moved to the shared table while the   The local table, the shared table and the request decode    test_h264_partition and gen_vlc_tables.py
               request decode still treats it as local reads length are written by the generator from one split of the codes,   --check in pytest; bench cavlc codes every
               0 from both tables, and the record is dropped with   so a code is in exactly one part and requested where it is  symbol of every H.264 table in every engine
               the error flag.                                      held.                                                       and compares the output with the model
P3    medium   The stall lowers the VLC rate. Uniform symbols, as   The threshold of 3 bits keeps the run_before tables for     bench vlc_rate: 9,009 pairs in 3,066 cycles,
               in the vlc_rate case, make long codes far more       zerosLeft 1 to 6 and table 3 local. A threshold of 2 bits   979 pairs per 1,000 cycles for each engine
               frequent than in coded video.                        would put the 2 and 3 bit run_before codes in the shared    against 950; bench workload: 987 bins per
                                                                    table.                                                      1,000 cycles, unchanged
P4    medium   On the coefficient path a long coeff_token can meet  None. The coefficient path is bound by the coefficient      bench cavlc checks the output; its run takes
               the total_zeros of the block before it, or a long    buffer at about 2.1 pairs a cycle (specification, section   9,816 cycles against 9,654 with whole local
               run_before code of table 30, in one beat, so CAVLC   4.3), below the three engines.                              tables. Not covered: no rate is measured on
               blocks wait more often than before.                                                                              the coefficient path or on coded video.
P5    medium   The shared lookup grows from the total_zeros tables  The request is still decoded from the record before stage 1 OpenSTA on the flat synthesized netlist at
               alone to about twice their logic, between the grant  and registered, so the grant and the stall see no table     SS, ideal clock, no wire load: rec_data to
               multiplexer and the shared result register, and the  logic.                                                      shared_request 419 ps (slack 706 ps);
               request decode now reads the symbol.                                                                             engine stage-1 symbol to shared_result
                                                                                                                                587 ps (slack 546 ps); shared_request
                                                                                                                                through the grant multiplexer to
                                                                                                                                shared_result 649 ps (slack 484 ps). Not
                                                                                                                                covered: placement and routing not run.
P6    low      A core reset arrives while a record waits on a       The shared requests and the shared result owner are reset   bench resets asserts the core reset in
               collision.                                           with the engines by the core reset alone, so no stale grant mid-traffic and checks the output after it.
                                                                    survives. MBIST has no path to these registers.             The VLC reset bench in CI places 150 resets
                                                                                                                                on waiting, issuing and in-flight records
                                                                                                                                of the three engines and the shared table
                                                                                                                                (runs/vlc_checks.rst). Not covered: the
                                                                                                                                top-level testbench has no such run.
===== ======== ==================================================== =========================================================== ============================================

7. Other changes after release 1.0
==================================

The area recovery of the partition changed its MBIST compare, removed the
replicated select registers of two shifters, took the context store's read
port from the context stage and narrowed the neighbour row's write register.
The risks of each change are listed in the following table, with what covers
them and what does not.

===== ======== ==================================================== =========================================================== ============================================
id    severity risk                                                 change                                                      covered by
===== ======== ==================================================== =========================================================== ============================================
A1    medium   The partition's SRAM wrappers compare the read word  The compare is about five gate levels after the macro, and  bench ``mbist``, ``mbist_fail`` (stuck bits
               with bist_expect before the register. The macro's    the fail flag is set on the same edge as before, so the run in three partition SRAMs) and ``resets``;
               output (240 ps derated, typical view only) now feeds keeps its length. Flow placement at SS (estimates, typical  the bench fails with the mismatch held at 0
               a 64-bit compare into one flop, and bist_expect fans SRAM views) gives the mismatch flops at least +637.0 ps and or compared with the inverted background.
               out to 320 compare gates, an exception to the rule   every functional path out of a macro at least +465.4 ps,    make mbist-chip holds the run length to
               of one level after an SRAM output (specification,    against +345.5 ps in release 1.0                            exactly 5,127 cycles (specification, section
               section 7).                                          (runs/area/macro_paths_freeze.txt and                       12), which the RTL of releases 1.0 and 1.1
                                                                    macro_paths_release.txt).                                   and the synthesized netlists meet. Not
                                                                                                                                covered: stuck bits in the coefficient
                                                                                                                                buffer and header FIFO (mutant 6 of the
                                                                                                                                partition survives, runs/mutants.rst,
                                                                                                                                section 5), routed and sign-off timing, and
                                                                                                                                MBIST on the chip's final netlists (make
                                                                                                                                mbist-chip).
A2    low      The bit packer's offset and the concatenation tree's The copies always equalled the register and are removed.    flow placement of the change against the
               held length each drove their shifter's selects from  Flow placement at SS gives the worst path from the offset   same flow on the copies; bench, all runs.
               four per-slice copies. One register now drives the   +231.5 ps (+319.5 ps with copies) and from the held length  Not covered: routed and sign-off timing of
               decodes of the whole window (128 and 198 bits), so   +279.3 ps (+307.4 ps), while the partition's worst path is  the change.
               the selects need deeper buffer trees in a loop that  +68.4 ps.
               the specification names as a known risk.
A3    low      The context store's read enable and address now come The copies were loaded from the same bin_take and bin_ctx   bench ``workload`` and ``cabac_mix`` compare
               from cabac_ctx's context stage registers             under the same reset, so the read is cycle-equivalent at    every bin with the model; the rtl check on
               (stage1_valid, stage1_ctx) in place of copies in     the ports. Flow placement at SS of the freeze gives         the unplaced netlist. Not covered: routed
               ctx_store, a new path from those registers to the    raddr_in +701.2 ps setup and +114.8 ps hold, ren_in +730.8  and sign-off timing of the macro's read
               macro's read pins. The forwarding depth of the       ps and +95.1 ps (release 1.0: +715.4 ps and +65.0 ps,       pins.
               context read rests on the read timing.               +755.2 ps and +68.1 ps).
A4    low      The neighbour row's SRAM write register holds the 35 The 29 bits were loaded with 0 in every cycle and are never bench, all runs; the rtl check. Not covered:
               data bits only. The 29 upper bits of the word are    read, so the written word is unchanged.                     nothing beyond the general gaps of section
               written as 0.                                                                                                    5.
A5    low      mbist_march gives only its expected data, and the    The top's check data is the march's data delayed twice, as  top bench ``mbist`` and ``mbist_fail``. Not
               top's sequencer delays it for its own three          before, and the top keeps its flip-flop count.              covered: make mbist-chip on the chip's final
               wrappers, which still register the read word first.                                                              netlists.
===== ======== ==================================================== =========================================================== ============================================
