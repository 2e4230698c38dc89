.. ============================================================================
.. ec_signoff8.rst  Fourth closing run of both levels
.. ============================================================================

==================================
Fourth closing run of both levels
==================================

The third closing run (``ec_signoff7.rst``) left the top with a setup miss
on the reset path into ``u_part3`` and stopped the top's sign-off in its
timing checks. This record gives the sign-off's timing verdicts on that
run's top, the two fixes that followed from them, and the fourth closing
run: ``make signoff SIGNOFF_RECORD=--record`` at commit 19ff69f, started at
00:33 UTC in the clone of the third run with its build folder in place.
The flow's only change is a new top stage after the ECO
(``flow/eco_nets_top.tcl``, ``make nets-top``); the Makefile's stamps,
which hash their stages' input contents, found every stage of the partition
and the top's stages up to the ECO up to date, and the run redid the
partition's view compare and sign-off, and the top from the new stage on.
It is not a build from an empty folder, which takes about seven hours on
this machine, more than a working session.

1. Sign-off's timing checks on the third closing run's top
==========================================================

``signoff run signoff/ec_top.toml -j 8 --only timing`` on the third run's
final top (``closing8/ec_top_timing_48c0717.log``, 4,500 s) gave:

* slack FAIL: one endpoint of 8,575, ``core_rst_n`` to
  ``u_part3/core_rst_n``, -28.3 ps in capture mode at SS (the flow's ECO
  read -28.13 ps on its own extraction). Hold at FF +6.6 ps, every other
  setup figure met.
* clocks OPEN: port skew 75.0 ps at SS in func, capture and mbist mode
  against 58.8 ps, at the eight ``scan_out`` end latches
  (``scan_lockup_3/CLK`` at 638.7 ps against the port registers' mean of
  563.6 ps; 8 of 192 port registers over). The flow's extraction read the
  same latches 617.2 ps, 18.0 ps after the mean of all top registers, but
  sign-off's mean is that of the port registers alone, which sit early in
  the register tree.
* parasitics, electrical, corners, constrained, exceptions and sdc pass.

The same run's top views passed ``make view-compare-top`` (every row that a
corner serves at least 3.0 ps on the safe side), and ``make scan-shift``
failed at once: the chip simulation's cell file carried a line comment that
begins with the simulator's name, which Verilator reads as a directive
(``BADVLTPRAGMA``). The comment was reworded (19ff69f) and the simulation
passed on the same netlists (chains of 4,504 to 4,510 flops, 22,646 shift
cycles, 0 mismatches).

2. The reset path and the end latches
=====================================

The reset path runs from the port at (298.5, 0) um through the input buffer
and three buffered spans of 128, 131 and 144 um to ``u_part3``'s pin at
(663.3, 98.1) um. By the routed wires of the ECO's database the spans lost
36.1, 50.7 and 39.7 ps in their wires alone (the second has 70.9 um on M2,
46 ohm/um in the platform's figures), and the pin saw a 123.5 ps edge,
which also lengthens the partition view's setup time there.

The first attempt kept the nets and moved them up the stack: their wires
were destroyed and the incremental global route run with signal layers M5
to M7 only. It rerouted nothing (the router has no routes of its own in a
session that starts from a routed database, and the destroyed nets kept
their guides), detailed routing laid them on the old guides again, and
setup read -27.16 ps. It was dropped.

The second is the stage ``6_6_nets`` (``flow/eco_nets_top.tcl``): every
routed net over ``ECO_NET_LENGTH`` = 60 um on a path short of the setup
goal gets a repeater (``BUFx12f_ASAP7_75t_SL``) for every ``ECO_NET_SPAN``
= 120 um begun beyond the first, on the line from the path's driver to its
load; port nets are left alone. Only the new cells are legalized, and the
nets on them and their neighbours routed again. The same stage moves each
``scan_out`` end latch's clock pin from its leaf, which cost the latches 43
ps at SS, to the net that drives the leaf buffer and passes within 2 um of
them. A trial on the third run's ECO database gave the same figures as the
run below.

3. Steps
========

``closing8/steps.txt`` and ``closing8/progress.log`` are the run's own
lists (taken at the landing; see section 7 for what was still running).

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     255 s (stages up to date; view compare run again)
signoff_part     pass     3,871 s, SIGNOFF PASS, 28 checks passed
check_part       pass     7 s
check_scan       pass     23 s
build_top        pass     1,922 s (stage 6_6_nets 1,358 s, final, GDS)
views_top        pass     4,263 s (three corners, two at a time)
readback_top     pass     39 s
view_compare_top pass     1,782 s, VIEW COMPARE PASS
check_scan_top   pass     46 s
scan_shift       pass     445 s, SCAN PASS
mbist_chip       pass     5,396 s, MBIST PASS
flat_timing      fail     3,178 s, removal -10.20 ps at SS (section 6)
signoff_top      fail     clocks failed on its stale pending row alone
                          (section 5)
================ ======== =================================================

The own checks on the netlists now run beside the view checks
(``tools/signoff_all.sh``), so that they end with the top's sign-off.

4. Partition and top build
==========================

The partition's stages, GDS and views were those of the second closing run,
and its sign-off gave the same figures:

.. code-block:: text

   SIGNOFF PASS ec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps and hold +12.1 ps, mutants 28 of 30 and 20 of 20
(control, survivors 15 and 27 as before), and ``runs/signoff.csv``
unchanged.

The top's stage ``6_6_nets`` (``closing8/ec_top_6_6_nets.txt``, 1,358 s)
found three nets over 60 um on the one path short of the setup goal, gave
each one repeater, and moved the eight end latches:

.. code-block:: text

   6_6_nets before: setup -28.13 ps, hold 6.57 ps, 0 pins over their slew limit
   6_6_nets: 3 nets longer than 60 um on paths under the setup goal
   6_6_nets: end latches at 617.2 ps (mean) before, on the extraction at SS
   6_6_nets: net2320, load_slew2321/Y to wire2320/A, routed 158.5 um (M2 1.9, M3 35.2, M4 56.3, M5 14.3, M6 50.8): 1 repeaters
   6_6_nets: net2319, wire2320/Y to wire2319/A, routed 132.0 um (M2 70.9, M3 19.6, M4 41.5): 1 repeaters
   6_6_nets: net2318, wire2319/Y to u_part3/core_rst_n, routed 143.2 um (M2 0.1, M3 0.4, M4 76.4, M5 1.9, M6 64.2): 1 repeaters
   6_6_nets: 3 repeaters, 8 end latches moved; 109 nets to route again
   6_6_nets after: setup 22.69 ps, hold 6.33 ps, 0 pins over their slew limit
   6_6_nets: end latches at 575.0 ps (mean) after, on the extraction at SS

Detailed routing of the 109 nets ended with 0 violations. On the reset
path the three spans now cost 28.0 + 30.1, 32.3 + 36.5 and 42.2 + 10.8 ps
(repeater and buffer, wire included) and the pin sees a 38.3 ps edge,
against 123.5 ps, so the partition view's setup time there falls from 97.6
to 76.6 ps. The final stage (``closing8/ec_top_6_final_summary.txt``)
reads setup +22.69 ps at SS and hold +6.33 ps at FF, and the balance
(``closing8/ec_top_6_final_balance.rpt``) puts the end latches at 575.0
ps, 24.2 ps before the top registers' mean of 599.2 ps. The routed top is
``runs/ec_top_block.png``.

5. Top sign-off
===============

``signoff run signoff/ec_top.toml -j 8 --record`` started at 01:10 UTC,
once the top's GDS was written (``closing8/ec_top_signoff.log``).
Every check passed but ``clocks``:

* slack: 90 of 90 items; the reset path into ``u_part3`` meets in every
  mode and corner, and the worst hold is +6.5 ps at FF.
* clocks: 44 of 45 items passed, every port-skew item among them; the one
  failed item is ``pending/port_skew/*``: "nothing fails under the pending
  row ``ec_top:clocks:port_skew/*``: remove the row". Sign-off fails a pending
  row that no longer covers a miss, so the verdict of this run is SIGNOFF
  FAIL although no design check failed. The row is removed from
  ``signoff/pending`` at the commit of this record; the top's sign-off has
  not run again on it.
* the port skew at the end latches reads 32.3 ps at SS (595.9 ps against
  the port registers' mean of 563.6 ps; 75.0 ps in the third run), and the
  latches' clock edge, 57.4 ps at TT against the limit of 60 ps, is the
  slowest of the block's clock pins: the net above the leaves has a slower
  edge than a leaf.
* drc, lvs, equiv, rtl, parasitics, electrical, corners, constrained,
  exceptions, sdc, power (189.37 mW at TT) and ir (1.65% and 1.78% against
  1.8%) pass, setup +23.0 ps at SS and hold +6.5 ps at FF
  (``runs/signoff.csv``).

6. Flat timing
==============

``make flat-timing`` (``closing8/flat_timing.txt``) failed:

.. code-block:: text

   FAIL shift ss: hold WNS -10.20 ps
   FAIL capture ss: hold WNS -10.20 ps

Every count of unannotated and partly annotated nets is zero, setup meets
in every mode (+22.88 ps at SS), and hold meets at FF (+1.33 ps). Both
misses are the removal check of the core reset synchronizer
(``u_core_reset.release_n[0]`` and ``[1]``) from the port ``core_rst_n``,
which sign-off's top timing reads at +15.12 ps on the same database
(``closing8/flat_capture_ss_release_n.txt``,
``closing8/signoff_capture_ss_release_n.txt``). The two reports agree on the
clock side (required time 623.5 ps) and on the path's delay from the port
(111.1 ps), and differ in the port's reference arrival: 502.2 ps in flat
timing, whose constraints choose the reference over the flat netlist's
registers, against 527.5 ps at ``u_merger.pack[35]`` in sign-off. The new
stage's repeater on ``net2320`` took 14 fF off the reset net's first
buffer (``load_slew2321``, 24.1 to 10.4 fF at SS), which makes this path a
few ps faster than in the third run; that run's flat timing was not run.
The miss stands in ``signoff/pending`` (``flat-timing``).

7. At the landing
=================

When this record landed, the netlist branch of the own checks was in
``shift_power`` (building its gate-level simulation since 03:41 UTC), and
``xprop`` and ``ir_split`` had not started; their results are not part of
this record. ``make handoff`` and ``signoff run --release`` at the top were
not run. A CI run (``.ci/run`` with an empty HOME, on a clean clone of
19ff69f) shared the machine with the end of the run and passed, 9 of 9
(1,501 s).

8. Next steps
=============

* A whole top sign-off on the commit of this record, which no longer lists
  the port-skew row, to turn the top's verdict; every design check passed
  in this run.
* Flat timing's removal miss at the core reset synchronizer: the flat
  check's port reference, chosen over the flat netlist's registers, sits
  25.3 ps earlier than sign-off's top reference; the reset path from the
  port to the synchronizer is short (111.1 ps) and meets sign-off by 15.12
  ps. Either the flat check takes the top's own reference for the top's
  ports, which needs its reason written down, or the path gets a delay
  cell at the synchronizer, which sign-off's setup on the same port leaves
  room for (the synchronizer's recovery slack is +481 ps).
* The end latches' clock edge (57.4 ps at TT against 60 ps) leaves little
  room; a buffer of their own, driven from the same net, could sharpen it
  at the cost of some of the skew gained.
* ``make signoff`` whole from an empty folder still needs about seven hours.
