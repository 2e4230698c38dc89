.. ============================================================================
.. ec_signoff3.rst  Third build of both levels and their whole sign-off runs
.. ============================================================================

==================================================
Third build of both levels, whole sign-off runs
==================================================

Both levels were built again from the RTL with the flow of commit f2c048c
(``make gds-part views-part``, then ``make pdn-top power-sources-top gds-top
views-top``; a first partition ECO attempt stopped on a setting that the
running make had not yet exported and was run again). The flow changes
against the second build are in ``ec_top_signoff1.rst``: synthesis without
state-machine re-encoding, the SRAM clock procedure shared by both levels,
the ECO in rounds at both levels, the top's scan outputs under ``u_part3``,
the shift hold exceptions and the denser top grid.

1. Partition
============

Synthesis gave 52,404 cells (52,236 with re-encoding). The tree met setup by
30.7 ps and hold by 17.7 ps at FF; global routing had no overflow (26.0% of
the resources) and left +17.8 ps and +13.4 ps; detailed routing ended with
no violation. The ECO then ran two rounds:

.. code-block:: text

   ECO round 1: setup 30.16 ps, hold 4.32 ps, 0 pins over their slew limit, worst slew slack 8.0% of the limit
   ECO: 1 cells new, resized or moved, 87 cells within reach; 153 nets to route again
   ECO round 2: setup 30.17 ps, hold 8.80 ps, 0 pins over their slew limit, worst slew slack 8.0% of the limit
   ECO: goals met

``signoff run signoff/ec_part.toml -j 6`` (24 minutes):

.. code-block:: text

   SIGNOFF OPEN ec_part (not signed off): 28 passed; open: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults

Setup +30.2 ps and hold +8.8 ps over every mode and corner, DRC (0
markers), LVS, routing, IR 0.42% (2.9 mV), power 40.80 mW, coverage 99.4%
of lines and 98.5% of branches, mutants 90% and 95% (control), gate-level
bench 24 of 24, goals and record (22 figures within 2% of
``runs/signoff.csv``) pass; 59,772 cells placed, SLVT 2.9%. The rtl check
still lists 246 RTL registers and 82 netlist registers as only on one side,
many of them under the same names on both (``u_hdr_fifo.stored[0..7]``,
``u_se_sched.phase[0..3]``, queue counters), so keeping the state encoding
did not change it at this level; the row stays in ``signoff/pending``.

The floorplan check failed on this build (``pin_sides 1: scan_en not in
the middle third``): the pin placer put ``scan_en`` at 58.14 um, on the
boundary of the middle third (174.42 / 3), inside the region it was given.
The check now counts the boundaries of the middle third as inside, as it
did for the outer thirds.

2. Top
======

Global routing had no overflow (4.7% of the resources, M7 at 0.13%) and
left -26.4 ps at SS, on ``core_rst_n`` to ``u_part3`` in the flow's own mode
(reset timed as a test input), and +18.7 ps of hold at FF. Detailed routing
ended with no violation. The ECO ran three rounds:

.. code-block:: text

   ECO round 1: setup 3.53 ps, hold 5.53 ps, 8 pins over their slew limit, worst slew slack -12.4% of the limit
   ECO round 2: setup 26.12 ps, hold 10.34 ps, 2 pins over their slew limit, worst slew slack -20.7% of the limit
   ECO round 3: setup 26.61 ps, hold 10.17 ps, 0 pins over their slew limit, worst slew slack 20.0% of the limit
   ECO: repair changed nothing in round 3, goals not met

The last round's slew margin stood at its goal to within rounding, and
nothing was left to repair. The final database: 22,157 cells (SLVT 6.4%),
setup +26.6 ps at SS and hold +10.2 ps at FF on the flow's extraction, the
partitions' flops at 593.9 to 612.5 ps and the top's registers at 526.6 to
639.3 ps (mean 560.7 ps) at SS.

``signoff run signoff/ec_top.toml -j 8 --record`` (about 85 minutes) passed 22
checks: slack (setup +25.9 ps, hold +10.2 ps over every mode and corner),
clocks (port skew 29.1 ps), electrical, DRC (0 markers), LVS, routing, IR
(1.54% on VDD, 1.73% on VSS, at most 1.8%), power (186.98 mW) among them.
It reported slack, clocks and electrical as failed only because the first
run's pending rows for them were still listed (``nothing fails under the
pending row ... remove the row``); equiv and rtl were open on the tool rows
(the partitions' scan inputs) and levels with the partition. With those
rows removed, a second whole run on the same database (``-j 10 --out
build/signoff/ec_top_rerun``) ended:

.. code-block:: text

   SIGNOFF OPEN ec_top (not signed off): 26 passed; open: equiv, rtl,
   levels; not applicable: frozen, antenna, rebuilt, goals, faults

with record passing (21 figures within 2% of the first run's).

3. Own checks on the final netlists
===================================

* ``make check-scan check-scan-top``: SCAN CHECK PASS at both levels, 8
  partition chains of 994 or 995 flops (7,955 in all) and 8 top chains of
  371 or 372 flops (2,971) with 14 lockup latches.
* ``make scan-shift``: SCAN PASS; chip chains of 4,347 to 4,351 flops (top
  371 or 372, partition 994 or 995 four times), 21,851 shift cycles.
* ``make flat-timing``: FLAT TIMING FAIL. Setup is met in every mode (worst
  +3.9 ps at SS, to ``axis_tkeep``) and inside the partitions (+16.4 ps in
  capture); the shift hold misses of the first run are gone. One endpoint
  misses hold in every mode, ``u_ctx_init.qp_q[0]`` from ``u_part0``'s
  ``ctx_qp[0]``, by 4.65 ps at SS and 9.58 ps at FF:

  .. code-block:: text

     304.63 ^ u_part0/ctx_qp[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     352.73 v u_ctx_init.qp_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     356.46 ^ u_ctx_init.qp_q[0]$_DFF_P_/CLK, after 8 ps of uncertainty
      -9.58   slack (VIOLATED)

  The flat path shows no wire between the partition's output buffer and
  the register, because the script gives a net that crosses a partition pin
  only the driver's side of its parasitics (its "boundary" column, 2,543
  loads). An OpenSTA session of the top alone, on the partition's FF view
  with the top's SPEF, times the same endpoint at +52.9 ps:

  .. code-block:: text

     191.43 ^ u_part0/core_clk (ec_part)
     383.43 v u_part0/ctx_qp[0] (ec_part)          view arc 192.00
     410.16 v u_ctx_init.qp_q[0]$_DFF_P_/D         top wire 26.74
      52.92   slack (MET)

  Two weaknesses meet here: the flat script leaves out the top's 26.7 ps of
  wire, which makes its hold pessimistic at partition outputs, and the FF
  view's arc is about 31 ps above the flat netlist's clock pin to output
  delay (161 ps), which makes the top's own hold optimistic there. With the
  flat partition and the top's wire the path would meet hold by about
  20 ps; that figure is an estimate from the two sessions, not a run. Both
  items stand in ``signoff/pending``.
* ``tests/xprop/run.sh``: XPROP PASS.
