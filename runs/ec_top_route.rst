.. ============================================================================
.. ec_top_route.rst  Top level from placement to GDS
.. ============================================================================

==============================
Top level, placement to GDS
==============================

1. Development runs
===================

The top's stages after placement were first run on the partition's placement
abstract and then on the routed partition's views. Six passes decided the
flow as it stands.

* Timing-driven global placement stopped on the scan enable's port buffer,
  which drives 2,988 pins. The top now places for wire length, and timing is
  repaired from the tree on.

  .. code-block:: text

     [CRITICAL RSZ-2008] buffering pin input963/Y: wire step options empty

* The lockup latch at the end of each top chain was first placed at the last
  flop, which left a 1.3 ns wire into ``u_part0`` unbuffered, because the
  partition's model gives ``scan_in`` no slew limit. The latch now stands at
  the partition's scan pin, and the flop-to-latch wire is repaired like any
  other (setup at the tree went from -212.9 ps to met).
* The tree builder reached the inner partitions about 60 ps before the outer
  ones, and the first pass needed 2,503 hold buffers. The tree step now pads
  the early partition pins with clock buffers, then delays the root of the
  register tree until the top's registers sit within 15 ps of the
  partitions' flops, and gives a clock buffer of its own to every sink more
  than 80 um from its leaf. The last development pass needed 2 hold buffers.

==================================== ======================== ==================
figure                               pass 5 (older synthesis) pass 6
==================================== ======================== ==================
global route, SS setup / TNS         -13.0 / -46.6 ps         +5.6 ps / 0
global route, FF hold                +18.3 ps                 +19.7 ps
final, SS setup / TNS                -56.2 / -129.0 ps        -14.4 / -23.9 ps
final, FF hold                       -36.5 ps                 -3.4 ps
final, pins over the slew limit      about 100, worst 443 ps  2, worst 326 ps
router violations                    0                        0
hold buffers at the tree             2,503                    2
==================================== ======================== ==================

Pass 6 still used the views of the first routed partition. Its remaining
setup misses were all from ``u_part3``'s falling-edge lockup latch to
``scan_out`` in func, capture and mbist, where the partition's arc (about
330 ps after its clock pin) and the top's wire to the south pins (about
200 ps) do not fit in the fifth of the period that the budget leaves.

The checks written for the top were each seen to fail once on a bad input:
the scan check on a database with one lockup latch removed
(``SCAN CHECK FAIL: chain 1: no lockup latch between ...``), the bump script
with a 1 um pad (``FLW-0050``), the grid check with the vias over ``u_part0``
removed (``PSM-0069``), the stitch script with ``cfg_clk`` left out of its
clock list (``FLW-0063``) and the GDS merge with a wrong block top cell.

2. Run on the final partition
=============================

The top was then run from its synthesis to GDS on the routed views of the
third partition build (``make gds-top`` on commit 3399569, views written one
corner a session), in 43 minutes on four threads and eight for routing.
The tree padded the partition clock pins and delayed the register tree's
root until the top's registers sat at 592 ps against 605 ps for the
partitions' flops at SS. Global routing had no overflow, and detailed
routing ended with no violation after 36 iterations.

============================== ============================================
figure                         result
============================== ============================================
cells routed                   22,854 (LVT 23.5%, RVT 68.9%, SLVT 7.5%)
design area                    90,358 um2, 55% of the core
global route, SS setup         -51.5 ps (core_rst_n to u_part3, flow mode)
global route, FF hold          -14.5 ps (axis_tdata outputs)
final, SS setup / TNS          -77.8 / -396 ps, only u_part3 to scan_out
final, FF hold / TNS           -59.4 / -842 ps, only scan_en to flops
pins over the 320 ps slew      4, worst 384 ps
router violations              0
top chains                     8 of 371 to 372 flops, 14 lockup latches
============================== ============================================

Both final misses are in the flow's own constraint mode, which leaves
``scan_en`` free with no input delay and gives ``scan_out`` a fifth of the
period outside. The sign-off modes hold ``scan_en`` constant, so the hold
misses do not exist there, but the ``scan_out`` budget of func, capture and
mbist is the same and cannot be met by layout (section 1).

3. First whole sign-off run of the top
======================================

``signoff run signoff/ec_top.toml -j 4 --record`` was started on this build.
It had not finished when this record was written (drc, routing, ir, goals,
levels and record had not reported; sdc, constrained and exceptions passed),
so it gives no verdict. The checks that reported:

.. code-block:: text

   PASS  lock, size, design, bench, coverage, gatesim (24 of 24), grid, lvs,
         placement, macros, parasitics, corners, power, mutants
   FAIL  structure    fail unread_input: reg_addr[0], reg_addr[1]
   FAIL  equiv        fail macros: 8 of 2469 macro inputs differ from the synthesised netlist: u_part0/scan_in[0] ...
   FAIL  rtl          fail registers: 166 of 3120 registers' next states differ from the RTL
   FAIL  crossings    fail unlisted/func: 776 crossings with no [[crossing]] entry
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.091705 ns (at most 0.0588), axis_tdata[120]$_DFFE_PP_/CLK; 7 of 187 over
   FAIL  electrical   fail slew/func/SS: 6 pins over; worst _23658_/A2 0.3845 ns (at most 0.32)
   FAIL  slack        fail output_setup/func/SS: -0.076384 ns, u_part3/scan_out[1] to scan_out[1]; 8 of 451 endpoints miss
                      fail hold/func/FF: -0.015233 ns, axis_tready to axis_tdata[33]$_DFFE_PP_/D; 17 of 8481 endpoints miss
                      fail hold/shift/SS: -0.25419 ns, u_ctx_init.u_sram.wdata[186]$_DFFE_PP_/QN to u_ctx_init.u_sram.u_macro/wd_in[186]

The low two bits of ``reg_addr`` are ignored by design and are now allowed
unread, and the crossings are listed from the tool's drafts with their
schemes. ``--only structure,equiv,crossings`` then passed structure (7 of 7)
and crossings (15 of 15). The partitions' scan inputs, which the top's
chains drive after stitching, cannot be listed under [[inserted]], which
takes ports only, so equiv's macro item stands in signoff/pending as a tool
row with the chip scan shift simulation in its place. The slack, slew, port
skew and rtl misses stand in signoff/pending with their figures.

Flat timing of the same build (``make flat-timing``) read setup -26.1 ps at
``scan_out[1]`` and hold -254 ps in shift on the same init-table paths, and
+32 ps setup and +8.6 ps hold inside the partitions. The chip scan shift
simulation (``make scan-shift``) shifted all eight chip chains of 4,351 to
4,356 flops intact, and ``make check-scan-top`` found eight top chains of
371 to 372 flops with 14 lockup latches.
