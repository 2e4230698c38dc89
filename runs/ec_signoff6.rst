.. ============================================================================
.. ec_signoff6.rst  Second closing run of both levels
.. ============================================================================

===================================
Second closing run of both levels
===================================

``make signoff SIGNOFF_RECORD=--record`` was started at 12:55 UTC in a clone
of the repository at commit 00c92f0. The clone was made at commit aaba72e
with an empty build folder, and its partition stages were started there at
10:41 UTC with ``make final-part gds-part views-part view-compare-part``;
that build was stopped in its views, the clone was brought to 00c92f0, and
``make signoff`` found the partition's stages up to the route up to date by
their inputs' content. It redid the partition's ECO (whose inputs include
``flow/corners_top.tcl``), final stage, GDS and views. Against the closing
run of 79edbf6 (``ec_signoff5.rst``) these things changed:

* The ``scan_out`` pins lie at the south centre, 44 to 60 um east of the
  centre, instead of under ``u_part3``'s scan outputs
  (``flow/floorplan_top.tcl``). The top chains' end latches stand at the
  ``scan_out`` port buffers, so that they are now clocked from a leaf of the
  register tree among the top's registers.
* Every table of a timing view is kept 3 ps on its safe side of the timing it
  is measured on (``flow/views.tcl``), for the 1.4 ps by which the top's views
  came out optimistic against flat timing.
* The top's balance report gives the end latches' clock arrivals beside the
  top registers' (``flow/corners_top.tcl``).
* ``make signoff`` writes the partition's three views side by side, starts
  the top's sign-off once the top's GDS is written, and writes the top's
  views, two corners at a time, beside it (``tools/signoff_all.sh``).

The run had not ended when this record was written, at the session's end:
the top was in ECO, and its sign-off, views and the project's own
checks on the top had not started. The stop ends the run.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     1,413 s (ECO, final stage, GDS, views, compare)
signoff_part     pass     3,872 s, SIGNOFF PASS, 28 checks passed
check_part       pass     7 s
check_scan       pass     16 s
build_top        running  from 13:18 UTC; ECO at the session's end
signoff_top      not run  follows the top's GDS
own checks       not run  follow the top's GDS
================ ======== =================================================

1. Partition
============

The partition's stages gave the figures of the closing run exactly: 53,880
cells after synthesis, 61,568 placed, a die of 176.74 x 117.99 um, and the
ECO's first extraction met its goals unchanged:

.. code-block:: text

   ECO round 1: setup 22.79 ps, hold 12.13 ps, 0 pins over their slew limit, worst slew slack 26.0% of the limit
   ECO: goals met

Its views, now with the guard band, were compared with its netlist: VIEW
COMPARE PASS, with the least margin of a served row 2.8 ps (the 3 ps band
less the tables' interpolation). The sign-off run took 65 minutes with four
jobs beside the top's build and a second partition run:

.. code-block:: text

   SIGNOFF PASS ec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps and hold +12.1 ps over every mode and corner, equiv and
rtl on all 8,273 registers, power 41.40 mW, IR 0.55%, coverage 99.4% and
98.5%, and mutants 28 of 30 and 20 of 20 (control); its figures in
``runs/signoff.csv`` are unchanged. The release run on the same build,
``signoff run signoff/ec_part.toml --release -j 4 --out
build/signoff/ec_part_release``, started at 13:21 UTC beside it, gave:

.. code-block:: text

   SIGNOFF PASS ec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Top
======

Synthesis gave 15,631 cells (3,135 flops), and stitching 8 chains of 372 to
374 top flops with 24 lockup latches. The tree step's balance report
(``build/ec_top/reports/6_2_cts_balance.rpt``, estimated wires, SS) now
shows the end latches among the top's registers:

.. code-block:: text

   u_part0    pin   340.9 ps  insertion   246.0 ps  flops   586.9 ps
   u_part1    pin   344.9 ps  insertion   246.0 ps  flops   590.9 ps
   u_part2    pin   344.8 ps  insertion   246.0 ps  flops   590.8 ps
   u_part3    pin   340.6 ps  insertion   246.0 ps  flops   586.6 ps
   top        min   572.5 ps  mean   594.2 ps  max   665.1 ps, 2636 clock pins
   scan_out   min   602.7 ps  mean   602.8 ps  max   602.8 ps, 8 end latches

The latches are 8.6 ps after the top registers' mean, where the closing
run's sign-off read them 127.4 ps after the port registers' mean. They share
a leaf with other top registers at about (438, 95) um, reached over the
ordinary levels of the tree; the ``scan_out`` port buffers, which they
stand beside, were placed about 95 um north of the pins, so each
``scan_out`` net runs about 95 um from its port buffer to its pin.

The flow's figures by stage (setup at SS, hold at FF, ps):

========== =========== ========== ===========================================
stage      setup       hold       note
========== =========== ========== ===========================================
cts        -49.09      +16.00     estimated wires; TNS -0.059 ns
grt        -95.41      +12.27     TNS -0.776 ns; worst path axis_tready to
                                  axis_tdest[0], through six hold buffers that
                                  the tree step's hold repair put on it
route      -53.57      -4.60      first extraction (the ECO's round 1); 0
                                  violations after 43 iterations, 100 min
eco        -34.07      +8.27      round 2; later rounds not recorded
========== =========== ========== ===========================================

At global routing setup was 96 ps worse than in the closing run (+0.55 ps
there). The worst path enters at ``axis_tready``, whose budget counts from
the port registers' mean clock arrival (624.2 ps at global routing), and
ends at ``axis_tdest[0]``, clocked at 540.5 ps, through six hold buffers
(``hold6203``, ``hold6014``, ``hold6204`` ahead of ``_20906_`` and
``hold6205``, ``hold6015``, ``hold6206`` after it) that the tree step's
hold repair put there. On the routed extraction, read by hand at SS and FF
with the flow's constraints, this is the only setup miss (TNS -68.71 ps,
one endpoint; the ECO, which chooses the ports' reference again, reads
-53.57 ps), and the hold paths through the same buffers are far from
missing: 131.7 ps from ``u_merger.beat_queue[1][133]`` and 72.8 ps on
``axis_tdest[0]``'s own loop at FF. The buffers, about 190 ps at SS, are
thus not needed for hold on the extraction and cost the setup miss. Why the
tree step's repair put them there in this build, and not in the closing
run, was not traced; the ECO resizes and adds cells but removes none, so it
cannot take them out.

Detailed routing ended with no violation after 43 iterations, one
violation having stood from the 7th to the 42nd. On its extraction the
balance report, run by hand on ``6_4_route.odb`` with the ECO's first SPEF
at SS, reads:

.. code-block:: text

   u_part0    pin   340.7 ps  insertion   246.0 ps  flops   586.7 ps
   u_part1    pin   346.4 ps  insertion   246.0 ps  flops   592.3 ps
   u_part2    pin   343.6 ps  insertion   246.0 ps  flops   589.6 ps
   u_part3    pin   339.4 ps  insertion   246.0 ps  flops   585.3 ps
   top        min   528.2 ps  mean   553.4 ps  max   637.0 ps, 2636 clock pins
   scan_out   min   573.6 ps  mean   573.9 ps  max   574.0 ps, 8 end latches

The end latches are 20.5 ps after the top registers' mean on the
extraction, where the closing run's sign-off read them 127.4 ps after the
port registers' mean. This is the flow's extraction and the mean of all top
registers, not sign-off's port skew check, which compares against the port
registers alone.

The ECO, as in the closing run, found the register tree early against the
partitions' flops and padded its root twice, which moves the latches with
the other top registers:

.. code-block:: text

   ECO round 1: setup -53.57 ps, hold -4.60 ps, 0 pins over their slew limit, worst slew slack 3.7% of the limit
   ECO balance: partition flops at 588.5 ps, top registers at 553.4 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 588.5 ps, top registers at 576.0 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 588.5 ps, top registers at 599.2 ps
   ECO: 28 cells new, resized or moved, 1317 cells within reach; 1914 nets to route again
   ECO: routing attempt 1 stopped on 1 pins without access; their nets are routed again

The router's second attempt, with the nets at the pin without access
point routed again, passed, so the fallback of a full reroute was not
needed. Round 2 then read:

.. code-block:: text

   ECO round 2: setup -34.07 ps, hold 8.27 ps, 0 pins over their slew limit, worst slew slack 16.3% of the limit
   ECO balance: partition flops at 589.9 ps, top registers at 601.8 ps
   ECO: 1 cells new, resized or moved, 15 cells within reach; 20 nets to route again

Setup stood 34 ps short of met after round 2, where the closing run's ECO
had setup met from its first extraction; the later rounds were running
when this record was written and are not recorded
(``closing6/ec_top_6_5_eco.txt`` has the lines up to then).

3. Not run or not finished
==========================

* The top's ECO, final stage, GDS and views, the top's sign-off, and the
  own checks on the top (check-scan-top, readback-top, view-compare-top,
  scan-shift, mbist-chip, flat-timing, shift-power, xprop, ir-split): the
  session's stop ended the run before them. Whether the port skew passes
  at sign-off, and whether the top's views now pass view-compare-top, is
  therefore not known from this run.
* ``make handoff`` and ``signoff run --release`` at the top.
