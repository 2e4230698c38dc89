.. ============================================================================
.. ec_release11.rst  Release 1.1 closure and release run
.. ============================================================================

==========================
Release 1.1, closing runs
==========================

Release 1.1 takes the netlist frozen at commit 588653d through the clock
tree, routing, the ECOs and GDS on the outlines that the specification's
goals now carry (partition 170.640 x 114.210 um, top 732.480 x 222.336 um).

1. Before routing
=================

1.1 Top power grid
------------------

``make ir-estimate-top`` read the release 1.1 top at 1.57% (VDD) and 1.54%
(VSS) on release 1.0's grid, about 1.7% at sign-off by release 1.0's ratio
of sign-off to estimate, within 0.1 point of the 1.8% limit. The M7 straps
over the partitions bind, and their pitch went from 5.4 to 2.7 um (estimate
1.15% and 1.31%). The trials, the calibration and the partition's estimate
are in ``ec_top_ir.rst``, section 3. The bump feed points were written again
from the new grid on the new outline.

1.2 Removal chain at the core reset synchronizer
------------------------------------------------

Release 1.0's ``6_6_nets`` sized its chain from the removal slack before
its own repeaters. The repeaters split the reset net to ``u_part3`` and
speed it, so the chain came out short. The stage now routes the repeaters,
extracts again, and sizes the chain from that extraction; a second round
adds cells if the first leaves a check under the 40 ps aim. The new stage
was run on release 1.0's routed top (``6_5_eco.odb`` of its release build,
release 1.0 partition views):

.. code-block:: text

   nets_test after the repeaters: setup 22.69 ps, hold 6.33 ps, 0 pins over their slew limit
   nets_test: removal 6.33 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN ... on net2415, from a port
   nets_test: 4 BUFx2_ASAP7_75t_L in front of u_core_reset.release_n[0]$_DFF_PN0_/RESETN ...
   nets_test: 0 nets with removal checks from the ports under 40 ps
   nets_test: removal 43.89 ps at u_core_reset.release_n[0]$_DFF_PN0_/RESETN after
   nets_test: setup -28.13 -> 22.64 ps, hold 6.57 -> 6.56 ps

The table compares the stage's figures on the same database.

=========================== ============== ==============
figure                      release 1.0    this stage
=========================== ============== ==============
removal before the chain    +20.56 ps      +6.33 ps
cells in the chain          2              4
removal after the stage     +25.22 ps      +43.89 ps
setup after the stage (SS)  +22.7 ps       +22.64 ps
=========================== ============== ==============

The removal before the chain is read before the repeaters in release 1.0
and after them here, which is the 14 ps that the old stage missed.

1.3 Utilization after the tree and repairs
------------------------------------------

``make check-part`` now also reads the final database, without filler
cells. The rehearsal build of the frozen netlist (``build/``, commit
aa0f59f) read:

.. code-block:: text

   PASS  utilization            49.5% (target 48% +- 2), placed cells 47.1%, cells 7159 um2, core 18277 um2, macros 3090 um2
   final stage, build/ec_part/6_final.odb
   FAIL  utilization            52.1% (target 48% +- 2), placed cells 52.1%, cells 7905 um2, core 18277 um2, macros 3090 um2

The floorplan sizes the core from the synthesized cell area and the scan
flops' extra area (6,838.7 um2) with a 5% reserve. Release 1.0's netlist
held ABC's buffers, so the reserve covered the tree and hold buffers
(final 49.8%). Release 1.1 maps without ABC's buffer step, and placement's
repair puts those buffers back: the final cells, taps out, are 14.0% above
the synthesized area. A reserve of 14% gives, from the same floorplan
script, a core of 172.098 x 113.670 um and a die of 176.418 x 117.990 um
(20,816 um2), within 0.2% of release 1.0's outline. That die lies above the
goal's 20,080 um2, so release 1.1 is built on the goal's outline and the
miss is listed (``part-utilization`` in ``signoff/pending``).

2. First release attempt, commit d3a7a8a
========================================

A clean clone of commit d3a7a8a with an empty build folder and the
reference limits beside it ran ``make signoff SIGNOFF_RECORD="--release
--record"`` from 04:40 UTC. The partition was built to GDS and views from
the RTL in 3,549 s, and its views passed the compare with its netlist. The
partition's sign-off stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv``, so the record
must come from an earlier run; the release bars and the record cannot go
together. The top's sign-off would have stopped the same way, and the run
was ended after 7,108 s, with the top at its ECO stage. Two of the project's
own steps had also failed:

* ``check_part``: the floorplan check now also reads the final database,
  and its routing-layer rule stopped on the routed wires (``Invalid method``
  on a dbWire). The rule now reads them with the wire decoder; with
  ``MAX_LAYER=M5`` it fails on the M6 pins, as it should.
* ``ir_split``: it reads the sign-off runs' drop figures, which did not
  exist.

The partition's netlist of that build equals the one of the rehearsal build
below (``cmp`` of ``6_final.v``), so the flow is repeatable from an empty
folder.

3. Rehearsal build and the top's repeaters
==========================================

The rehearsal build ran the same stages in the working build folder, which
held the placed databases of the freeze. Its partition signed off with the
record (``signoff run signoff/ec_part.toml -j 4 --record``, SIGNOFF PASS, 28
checks), and ``runs/signoff.csv`` now holds release 1.1's partition figures.

The table gives the partition's figures against release 1.0's.

======================= ============== ==============
figure                  release 1.1    release 1.0
======================= ============== ==============
setup (SS)              +49.5 ps       +22.8 ps
hold (FF)               +11.1 ps       +12.1 ps
IR drop                 0.416%         0.55%
power, workload, TT     40.64 mW       41.40 mW
cell area               7,827.8 um2    8,144.8 um2
wire length             344,951 um     366,344 um
die                     19,488.8 um2   20,853.8 um2
======================= ============== ==============

The top's ECO ended at +3.55 ps of setup and +7.34 ps of hold (flow
extraction). ``6_6_nets`` then split the three spans of the reset net to
``u_part3``, as in release 1.0, and setup fell to -13.46 ps:

.. code-block:: text

   6_6_nets: net3136, wire3137/Y to u_part3/core_rst_n, routed 144.8 um (M2 2.6, M3 5.2, M4 129.4, M5 7.6): 1 repeaters
   6_6_nets after the repeaters: setup -13.46 ps, hold 7.37 ps, 0 pins over their slew limit

In release 1.0 those spans ran partly on M2 and M3 and arrived with a
123.5 ps edge, so the repeaters gained 50 ps. In release 1.1 they run on
M4 with edges near 20 ps, and each BUFx12f adds more than its half span
saves (the last span took 65 ps before and 69 ps after). The stage now
measures the slack through each span's load after the repeaters are routed
and extracted. Its first form then took the repeaters of the spans whose
slack fell out of the routed database with ``remove_buffers``. That failed
twice: given the names as one argument, ``remove_buffers`` matched nothing
(``STA-0349``), and global routing stopped; given them one by one, the
incremental global route stopped on the merged nets:

.. code-block:: text

   6_6_nets after the repeaters: setup -13.46 ps, hold 7.37 ps, 0 pins over their slew limit
   6_6_nets: net117, slack through wire3138/A 444.87 -> 443.49 ps, repeaters removed
   6_6_nets: net3137, slack through wire3137/A 3.55 -> -13.46 ps, repeaters removed
   6_6_nets: net3136, slack through u_part3/core_rst_n 3.55 -> -13.46 ps, repeaters removed
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage now starts again in a fresh session with those nets skipped
instead, and ``ECO_NET_SKIP`` in ``flow/settings.mk`` holds the three nets
that this measurement ruled out, so that the build does not route and
discard them each time.

The restart ran once on its own, after the release commit 3bac034: the
stage alone (``make -o build/ec_top/6_6_nets.stamp build/ec_top/6_6_nets.odb
ECO_NET_SKIP=``) in a scratch build folder, on the rehearsal build's
``6_5_eco.odb`` and partition views, with no net skipped. The first session
routed the three repeaters (setup -13.46 ps), found all three spans slower,
and started the stage again with them skipped; the second session sized the
removal chain (2 cells) and ended at setup +7.97 ps and hold +7.38 ps, with
removal +42.25 to +46.48 ps, in 1,676 s for both sessions. Its
``6_6_nets.odb`` is byte for byte the rehearsal build's, which was built
with the three nets in ``ECO_NET_SKIP``. The stage's lines are in
``release11/nets_restart.txt``.

4. Record run on the rehearsal build
====================================

With the top rebuilt from ``6_6_nets`` on (setup +7.97 ps, hold +7.38 ps on
the flow's extraction, removal +42.3 to +46.5 ps), ``make signoff
SIGNOFF_RECORD=--record`` ran on the working build at commit 2e4d4ab from
07:42 UTC. The partition and top databases were current, so the run took
its stages as built and ran both sign-offs with the record and every own
check.

The table gives each step's result.

================= ======= ===========================================================
step              time    result
================= ======= ===========================================================
build_part        143 s   PASS, the partition's views compared with its netlist again
signoff_part      1,923 s SIGNOFF PASS ec_part, 28 checks, with the record
check_part        23 s    FAIL: final utilization 52.1% (``part-utilization``)
check_scan        8 s     PASS, 8 chains of 983 to 984 flops
build_top         2 s     PASS, current
check_scan_top    22 s    PASS, top chains 372 to 374 flops, 24 lockup latches
scan_shift        169 s   SCAN PASS, chip chains 4,304 to 4,310 flops, 21,646 cycles
flat_timing       1,926 s FLAT TIMING PASS, setup +31.11 ps, hold +7.38 ps
views_top         2,391 s PASS
readback_top      16 s    PASS
view_compare_top  984 s   VIEW COMPARE PASS, least margin 1.3 ps on the safe side
shift_power       1,948 s SHIFT POWER PASS, scan shift 0.554 of the workload
xprop             1 s     PASS
mbist_chip        3,053 s MBIST PASS, every full run 5,127 cycles at each partition
signoff_top       5,233 s SIGNOFF PASS ec_top, 29 checks, with the record
ir_split          0 s     IR SPLIT PASS, sums 1.890% (VDD) and 2.227% (VSS)
================= ======= ===========================================================

The run took 5,378 s. The top's sign-off read setup +7.79 ps and hold
+7.38 ps, port skew 16.4 ps at SS, the slowest clock pin 44.2 ps at TT,
IR drop 1.20% (VDD) and 1.37% (VSS) against the estimate's 1.24% and 1.46%,
and 186.47 mW on the workload. Flat timing read removal at the core reset
synchronizer +47.59 ps (SS) and +45.27 ps (FF).

The figures of both levels are now in ``runs/signoff.csv``, which a release
run compares with. Port skew, the end latches' clock edge and the drop are
in the README's release 1.1 table.

5. Release run, commit 3bac034
==============================

A clean clone of commit 3bac034 with an empty build folder and the
specification's limits beside it ran ``make signoff
SIGNOFF_RECORD=--release`` from 12:25:56 UTC on 2026-12-23, on 15 cores
with the flow's pinned thread counts. An earlier start of the same run had
been ended by a machine shutdown after its partition sign-off (SIGNOFF PASS,
29 checks, with the same figures) and with the top's build at its GDS
stage; its build folder and logs were lost with that machine, and the run
was started again from an empty folder. A first start of this run was
given ``--release --record``, which section 2 shows cannot go together,
and was ended within a minute, its build folder emptied.

The table gives each step's result (``release11/steps_release.txt``,
``release11/progress_release.log``).

================= ======= ===========================================================
step              time    result
================= ======= ===========================================================
build_part        3,041 s PASS, RTL to GDS and views; views compared with the netlist
signoff_part      1,476 s SIGNOFF PASS ec_part, 29 checks, release bars
check_part        24 s    FAIL: final utilization 52.1% (``part-utilization``)
check_scan        8 s     PASS, 8 chains, 7,870 flops
build_top         5,158 s PASS, synthesis to GDS
check_scan_top    20 s    PASS, top chains 372 to 374 flops, 24 lockup latches
scan_shift        147 s   SCAN PASS, chip chains up to 4,310 flops, 21,646 cycles
flat_timing       1,564 s FLAT TIMING PASS, setup +31.11 ps, hold +7.38 ps
views_top         1,940 s PASS
readback_top      17 s    PASS
view_compare_top  1,156 s VIEW COMPARE PASS, least margin 1.3 ps on the safe side
shift_power       2,052 s SHIFT POWER PASS, scan shift 0.554 of the workload
xprop             1 s     PASS
signoff_top       4,747 s SIGNOFF PASS ec_top, 30 checks, release bars
mbist_chip        3,217 s MBIST PASS, every full run 5,127 cycles at each partition
ir_split          0 s     IR SPLIT PASS, sums 1.890% (VDD) and 2.227% (VSS)
================= ======= ===========================================================

The run took 13,147 s. The script ends with a failure, because
``check_part`` fails on the listed utilization miss; every other step
passed.

Both sign-off runs passed with the release bars, lock, goals and record
among their checks (``release11/ec_part_release.txt``,
``release11/ec_top_release.txt``): the partition with 29 checks and its 22
recorded figures equal to ``runs/signoff.csv``, the top with 30 checks and
its 21. Each recorded figure of both levels equals ``runs/signoff.csv`` to
its written precision, and these equal the record run of section 4:
partition setup +49.5 ps and hold +11.1 ps, 40.64 mW, IR 0.416%; top setup
+7.79 ps and hold +7.38 ps, port skew 16.4 ps at SS (core_clk), IR 1.20%
(VDD) and 1.37% (VSS), 186.47 mW. Flat timing gave the same table as
section 4 in every mode (``release11/flat_timing.txt``), with removal at the
core reset synchronizer +47.59 ps (SS) and +45.27 ps (FF) in capture mode
(``u_core_reset.release_n[1]``), and the view compare the same least margin.

``make handoff`` on the same build gave HANDOFF PASS
(``release11/handoff.txt``, ``release11/handoff_manifest.txt``).

``.ci/run`` on a clean clone of commit 8d69e94, which carries this record,
with an empty HOME passed every step (10 passed, 0 failed) in 991 s, within
CI's 20 minute aim.
