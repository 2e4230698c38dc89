.. ============================================================================
.. ec_signoff7.rst  Third closing run of both levels
.. ============================================================================

==================================
Third closing run of both levels
==================================

``make signoff SIGNOFF_RECORD=--record`` was started at 17:22 UTC in the
clone of the second closing run (``ec_signoff6.rst``), brought to commit
48c0717, with that run's build folder in place. The only change to the
flow since 00c92f0 is the top's global routing
(``flow/global_route_top.tcl``), which no longer repairs hold; every other
commit since changed documents and run records. The Makefile's stamps, which
hash their stages' input contents, therefore found the partition's stages,
GDS and views and the top's stages up to the tree step up to date, and the
run redid the view compare of the partition, the partition's sign-off, and
the top from global routing on. It is not a build from an empty folder: a
whole ``make signoff`` from an empty folder takes about seven hours on this
machine by the stage times of the closing runs (partition to views about
2 h 25 min, top to the route about 1 h 55 min, the top's ECO about 1 h, the
top's sign-off about 1 h 35 min), more than fits in a working session.

1. The cause of the second closing run's top setup miss
=======================================================

In the second closing run the routed top's only setup miss ran from the
input port ``axis_tready`` to ``axis_tdest[0]`` through six hold buffers,
and the record said they came from the tree step's hold repair. They did
not: the tree step's database has none of them (hold at ``axis_tdest[0]``
there is 36.65 ps at FF, above the tree step's 20 ps margin). They came from
the hold repair of the global-routing step, and the cause is that step's
estimate of one clock leaf. Re-running the global-routing script on the
tree step's database up to its hold repair, and reading hold at FF by hand
(``closing7/ec_top_grt_axis_tdest_clock.txt``):

* ``axis_tdest[0]``'s clock pin reads 456.0 ps at FF, of which 97.0 ps in
  the leaf buffer ``clkbuf_leaf_153_core_clk_regs`` and 42.3 ps on its
  wire, with a 128 ps edge. The estimate gives that leaf net 26.4 fF of
  wire for eight sinks within about 25 um of the buffer, whose global route
  runs 21 um on M6. On the routed extraction the same pin reads 326.5 ps.
* Hold to ``axis_tdest[0]`` thus reads -52.0 ps, and the worst of the 181
  misses there, -74.8 ps at ``mb1_bist_rdata[55]/SI``, is on the same leaf.
* The repair buffered the register's D input until the port path from
  ``axis_tready``, whose hold budget counts from the reference register's
  314.8 ps, stopped it at 11.6 ps against its 20 ps margin ("Unable to
  repair all hold checks within margin"). On the routed top those buffers
  cost about 190 ps at SS on the same port's setup path.

The global-routing step no longer repairs hold. The tree step repairs it
on estimated wires with its 20 ps margin, and the ECO repairs it on the
extraction with its 6 ps margin. After the step's incremental global route
this run reads hold +9.74 ps at FF with no hold buffer added there.

2. Steps
========

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     409 s (stages up to date; view compare run again)
signoff_part     pass     4,141 s, SIGNOFF PASS, 28 checks passed
check_part       pass     9 s
check_scan       pass     21 s
build_top        pass     10,409 s (global routing, route, ECO, final, GDS)
views_top        pass     5,164 s (three corners, two at a time)
check_scan_top   pass     48 s
readback_top     pass     42 s
signoff_top      stopped  17 checks passed, in its timing checks
view_compare_top stopped  running
scan_shift and   not run  after view_compare_top
the rest
================ ======== =================================================

``closing7/steps.txt`` and ``closing7/progress.log`` are the run's own
lists. A CI run (``.ci/run`` with an empty HOME, on a clean clone of
48c0717) shared the machine with the first 45 minutes of the top's detailed
routing and passed, 9 of 9.

3. Partition
============

The partition's stages, GDS and views were those of the second closing
run, and its sign-off gave the same figures (``closing7/ec_part_signoff.log``):

.. code-block:: text

   SIGNOFF PASS ec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps and hold +12.1 ps, 53,880 cells after synthesis, and
``runs/signoff.csv`` unchanged.

4. Top build
============

Global routing, without its hold repair, read (``closing7/ec_top_6_3_grt_summary.txt``):

========== =========== ========== ===========================================
stage      setup (SS)  hold (FF)  note
========== =========== ========== ===========================================
grt        -59.39      +9.74      worst setup: ``core_rst_n`` to
                                  ``u_part3/core_rst_n``; 0 overflow; second
                                  closing run -95.41 and +12.27
route      +27.36      -7.24      the ECO's first extraction; 0 violations
                                  after 25 iterations, 89 minutes
eco        -28.13      +6.57      after three rounds; slew 20.2% of the
                                  limit left, against the 20% goal
========== =========== ========== ===========================================

The path to ``axis_tdest[0]``, the second closing run's only setup miss on
the routed top, is not among this run's: the first extraction met setup
(+27.36 ps), and the ECO's setup repair in rounds 2 and 3 found one
violating endpoint, ``u_part3/core_rst_n``.

The ECO (``closing7/ec_top_6_5_eco.txt``) found the top's register tree
early against the partitions' flops on the extraction, as in both earlier
closing runs, and padded its root twice:

.. code-block:: text

   ECO round 1: setup 27.36 ps, hold -7.24 ps, 0 pins over their slew limit, worst slew slack 7.0% of the limit
   ECO balance: partition flops at 589.0 ps, top registers at 551.0 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 589.0 ps, top registers at 573.6 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 589.0 ps, top registers at 596.8 ps
   ...
   ECO round 2: setup -28.82 ps, hold 4.05 ps, 0 pins over their slew limit, worst slew slack 20.2% of the limit
   ...
   ECO round 3: setup -28.13 ps, hold 6.57 ps, 0 pins over their slew limit, worst slew slack 20.2% of the limit
   ECO: repair changed nothing in round 3, goals not met

Hold and the slew goal were met; setup was not. Its one miss is the test
modes' path from the port ``core_rst_n`` to ``u_part3``'s reset pin, whose
40% input budget counts from the top registers' mean clock arrival. The two
pads moved that mean 45.8 ps later, and the path went from met to missed
by about that much (round 1 +27.36 ps, round 2 -28.82 ps). The setup repair
could not rebuffer the net ("makeBufferedNet failed" on its three drivers).
Read by hand on the ECO's database with its third SPEF
(``closing7/ec_top_eco_core_rst_n.txt``; -41.3 ps there, with the reference
register as the constraints pick it at load), the port at (298.5, 0) um
drives the net through its input buffer at (298.6, 59.1) um and two long
wire buffers at (408.3, 77.8) and (521.6, 95.6) um, of 75.0 and 96.0 ps, to
``u_part3``'s pin with a 123.5 ps edge. Every other endpoint of the flow's
own mode keeps 26 ps or more at SS.

The final stage (``closing7/ec_top_6_final_summary.txt``,
``closing7/ec_top_6_final_balance.rpt``) gives setup -28.13 ps at SS and
hold +6.57 ps at FF, and the balance on the final extraction:

.. code-block:: text

   u_part0    pin   343.2 ps  insertion   246.0 ps  flops   589.2 ps
   u_part1    pin   348.7 ps  insertion   246.0 ps  flops   594.7 ps
   u_part2    pin   340.9 ps  insertion   246.0 ps  flops   586.8 ps
   u_part3    pin   341.3 ps  insertion   246.0 ps  flops   587.3 ps
   top        min   575.2 ps  mean   599.2 ps  max   680.0 ps, 2636 clock pins
   scan_out   min   616.5 ps  mean   617.2 ps  max   617.4 ps, 8 end latches

The ``scan_out`` end latches are 18.0 ps after the top registers' mean
(127.4 ps after the port registers' mean in the closing run's sign-off).
The routed top is ``runs/ec_top_block.png``.

5. Top sign-off and own checks
==============================

The top's sign-off, ``signoff run signoff/ec_top.toml -j 8 --record``,
started at 20:22 UTC once the top's GDS was written, beside the top's views
and the own checks. When the run was stopped for this record's landing, at
22:20 UTC, it had passed 17 checks (``closing7/ec_top_signoff_partial.log``):
lock, size, design, structure, rtl, bench, equiv, coverage, gatesim,
placement, mutants, grid, power, lvs, drc, macros and crossings. Its timing
checks (slack, clocks, corners, parasitics, electrical) and the rest had
not reported, so neither the port skew at the ``scan_out`` latches nor the
reset path's miss was judged by sign-off in this run; the flow's own
extraction reads the reset path 28.13 ps short.

Of the own checks, the top's views were written (5,164 s), the chip chains
checked and the views read back at SS and FF; view-compare-top was running,
and scan-shift, mbist-chip, flat-timing, shift-power, xprop and ir-split
had not started. ``make handoff`` and ``signoff run --release`` at the top
were not run.

6. Next steps for the top
=========================

* The reset path into ``u_part3``: in the closing run of 79edbf6 the same
  balance left it met; here the net's two wire buffers, about 110 um apart,
  reach ``u_part3`` with a 123.5 ps edge. A buffer chain placed along the
  net with shorter spans, or the ``core_rst_n`` pin nearer the middle of
  the four partitions' reset pins (the port is at x = 298.5 um, west of the
  south centre), shortens it. A smaller pad step in the ECO's balance would
  also overshoot less: one pad left the top registers 15.4 ps early (573.6
  ps against 589.0 ps, outside the 12 ps tolerance) and the second 7.8 ps
  late. None of these was tried in this run.
* ``make signoff`` whole from an empty folder needs a session of about
  seven hours, or a shorter flow: the top's detailed route and the top's
  sign-off are the longest steps.
