.. ============================================================================
.. ec_signoff13.rst  Layout of the RTL repairs, top's final stage and sign-off
.. ============================================================================

=========================================================
Layout of the RTL repairs, top's final stage and sign-off
=========================================================

The second run of the RTL repairs (``ec_signoff12.rst``) took the top to
its GDS with one routing marker left. This run changes only the top's
final stage (``6_final``, ``flow/finish_top.tcl``), rebuilds that stage
from the same ``6_6_nets.odb``, and runs the whole sign-off with the record
(``make signoff SIGNOFF_RECORD=--record``, ``tools/signoff_all.sh``) twice:
once at 366e54e, which stopped on one clock check, and again at 8b568f8.
Nothing before the top's ``6_final`` changed: the partition, its views and
the top's stages up to ``6_6_nets`` are those of the first two runs, and
their stamps did not change.

1. The routing marker
=====================

The marker of the second run was M3 spacing between VSS and ``net2821`` at
257.796 66.929 um. ``net2821`` is a scan-enable branch to the SE pins of
``u_ctx_init``'s flops. Read from ``6_final.def`` and ``6_final.odb`` of
that run:

* The marker lies under a VSS strap of M7 (x = 257.688 to 258.232 um),
  whose via stack reaches the M2 rail at y = 66.96 um. The top's M5 to M7
  straps alternate VDD and VSS every 1.35 um.
* ``net2821`` drops on M3 at x = 257.805 um from y = 66.735 to 66.915 um,
  with a VIA23 at its lower end, to reach the SE pin of
  ``u_ctx_init.g_lane[5].product_high[8]`` (row at y = 66.69 um, mirrored,
  pin 257.143 to 258.182 um). The SE pin of ``product_high[9]`` sits in
  the row above (257.035 to 258.074 um) and is reached at x = 257.625 um.
* That row is free from 251.748 to 256.932 um (a tap cell, then the flop).

Routing the net again from new guides had left the same marker, so the
cure is the pin's place. Commit 366e54e lets the final stage move named
cells along their row (``TOP_FINAL_MOVES``, pairs of a name pattern that
must match one instance and a shift in um) before it routes again: only
the moved cells are legalized, with every other cell locked, and the nets
on them and on every cell within 2 um of their old and new places are
routed again, with the nets of ``TOP_FINAL_REROUTE_NETS``. The flop moves
1.62 um west, to 255.312 um. Its SE pin (255.523 to 256.562 um) then
spans the gap from the edge of the VSS strap at 254.988 to 255.532 um into
the VDD strap at 256.338 to 256.882 um, away from the marker's strap, and
no other SE pin of the net is stacked above it; the router left no
marker:

.. code-block:: text

   6_final: u_ctx_init.g_lane\[5\].product_high\[8\]$_DFF_P_ moved to 255.312 66.690
   6_final: 1 cells moved, 100 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

At 366e54e the final stage took 822 s (990 s for ``build_top`` with the
GDS), and its extraction read setup +12.69 ps and hold +4.46 ps (second
run: +12.70 and +4.46 ps).

2. First sign-off: clock slew at the end latches
================================================

``make signoff SIGNOFF_RECORD=--record`` in the clean clone at 366e54e
ran every step (7,485 s). Every step passed but two
(``repair3/first_signoff.txt``):

* ``check_part``: the listed utilization, 52.1% (``part-utilization``).
* ``signoff_top``: SIGNOFF FAIL, 28 checks passed, ``clocks`` failed with
  40 of 44 items: ``slew/func/TT: 69.018 ps (at most 60),
  scan_lockup_5/CLK; 8 of 3185 pins over``, the same in shift, capture
  and mbist.

The eight pins are the clock pins of the top chains' end latches
``scan_lockup_0`` to ``scan_lockup_7``. ``6_6_nets`` moves them from their
leaf onto the net that drives the leaf buffers, for the port skew. On this
layout that net, ``clknet_4_10_0_core_clk_regs``, is driven by a BUFx12 at
399.708 14.040 um and also feeds 12 leaf buffers and one clock load buffer; the
latches stand about 30 um away at 426.0 to 429.8, 2.2 to 3.0 um, beside
``scan_out``. The flow's ECOs judge slew against Liberty's limits at SS
and FF, not sign-off's clock limit at TT, so they did not see it.

Commit 8b568f8 lets the final stage put a buffer among the latches on that
net, to drive them alone (``TOP_FINAL_LATCH_BUFFER``, the first of
``CLOCK_BUFFERS``, BUFx12_ASAP7_75t_L). It is placed at the latches' mean
clock pin, legalized with the moved flop, and its nets and those within
2 um are routed again:

.. code-block:: text

   6_final: latch_clock_7096 (BUFx12_ASAP7_75t_L) drives 8 end latches from clknet_4_10_0_core_clk_regs, placed at 428.497 2.632
   6_final: latch_clock_7096 moved to 428.274 3.240
   6_final: 2 cells moved, 172 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The latches now close one buffer later: at SS on the flow's extraction
they arrive at 596.0 ps (571.8 ps before), against a mean of 609.0 ps for
the top's registers (``6_final_balance.rpt``). The stage (810 s) read
setup +13.39 ps at SS and hold +4.97 ps at FF for core_clk on its
extraction, and its route ended with no marker (``repair3/ec_top_final.txt``).
The final stage of 8b568f8 ran in a second clean clone whose build folder
was copied from the first, so every earlier stage was current by its
stamps and only ``6_final`` and the GDS ran again.

3. Second sign-off
==================

``make signoff SIGNOFF_RECORD=--record`` in that clone at 8b568f8 ran
every step in 7,258 s, and every step passed but ``check_part``
(``repair3/signoff.txt``, ``repair3/own_checks.txt``):

.. code-block:: text

   SIGNOFF PASS ec_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check read not applicable in both, because this clone had no
copy of the specification's lock beside it when the run began. Run alone
afterwards in the same clone, with the copy in place, it passed at both
levels (``signoff run signoff/ec_part.toml --only lock``, and the same for
``ec_top``; PASS, 2 of 2 items each). The first run at 366e54e, in the
other clone, had the copy and passed lock at both levels.

Sign-off's figures (``runs/signoff.csv``, written by this run):

============================== ==================== ====================
figure                         ec_part              ec_top
============================== ==================== ====================
setup slack, SS                +64.0 ps             +13.2 ps
hold slack, FF                 +7.3 ps              +5.0 ps
IR drop VDD / VSS              0.307% / 0.412%      1.199% / 1.337%
power                          40.68 mW             186.65 mW
cell area                      7,819.5 um2          3,164 um2
die area                       19,470 um2           162,730 um2
clock slew at TT, worst        19.7 ps              44.0 ps (limit 60)
port skew, core_clk, SS        (in the partition)   45.5 ps (limit 58.8)
============================== ==================== ====================

The top's port skew is now set by the end latches, 45.5 ps after the
port registers' mean at SS (``scan_lockup_6``), where release 1.1 read
16.4 ps: the latch buffer's delay is the cost of the clock slew. The
worst top hold at FF is ``u_merger.c_stream[19]``'s scan input, +4.97
ps. In capture mode the removal check at the core reset synchronizer
(``u_core_reset.release_n[1]``) reads +56.5 ps at FF and +78.6 ps at SS
in sign-off's timing, and +58.94 ps and +62.43 ps in flat timing
(``repair3/figures.txt``, which holds the lines of this run behind the
README's table of targets).

The project's own checks on the same build:

* ``check_part``: FAIL on the listed utilization alone, 52.1%
  (``part-utilization``); every other floorplan rule passed.
* ``check_scan`` and ``check_scan_top``: PASS, 8 chains of 984 to 985
  flops in the partition; 372 to 374 top flops a chain with 24 lockup
  latches.
* ``scan_shift``: SCAN PASS, chains of 4,308 to 4,314 flops, 21,666 shift
  cycles, no mismatch.
* ``flat_timing``: PASS; func setup +33.47 ps at SS, hold +4.97 ps at FF,
  +7.34 ps inside the partitions at FF.
* ``views_top``, ``readback_top``, ``view_compare_top``: PASS; the least
  served margin of the views is 2.7 ps (hold of ``core_rst_n`` at SS).
* ``mbist_chip``: MBIST PASS on the final netlists; every partition run of
  all 23 SRAMs took 5,127 cycles, as expected.
* ``shift_power``: SHIFT POWER PASS, scan shift 0.553 of the workload at
  the chip. ``xprop``: PASS. ``ir_split``: PASS, sums 1.882% (VDD) and
  2.186% (VSS) against 3%.

4. What this run did not do
===========================

* No release run (``SIGNOFF_RECORD=--release`` on a clean clone from an
  empty folder) and no ``make handoff`` were made of the repaired RTL; the
  last release is 1.1.
* The build is that of the first run of the RTL repairs (``ec_signoff11.rst``,
  begun from an empty folder at 5b3d18f), carried on by its stamps through
  the top's changes of the second run and this one; the top has not been
  built from an empty folder at 8b568f8.
* The flow's ECO stages still judge slew against Liberty's limits only,
  so a clock pin over sign-off's TT limit is first seen by sign-off; the
  latch buffer cures this layout's case, and no flow check for it was
  added.
* The commit that records this run corrects a comment in
  ``flow/finish_top.tcl`` (twelve leaf buffers on the latches' net, where
  8b568f8 said fourteen). That changes the final stage's stamp, so a
  build of the later commit runs the top's ``6_final`` again; it was not
  run again here.
