.. ============================================================================
.. ec_signoff11.rst  Layout of the RTL repairs after release 1.1
.. ============================================================================

====================================
Layout of the RTL repairs, first run
====================================

Commit 5b3d18f repairs four faults of release 1.1's RTL: a CELEM after the
terminate bin of 1 is dropped, a SLICE inside an open arithmetic-coded part
first closes it with a terminate bin of 1, ``ctx_qp`` and ``ctx_type`` are
loaded as ``ctx_req`` rises, and the TAP loads MBIST_STATUS only from a word
that two successive synchronized samples agree on. The unused clock-gate
wrapper is removed. Commit 8cc8a65 adds the tests, and the top's sign-off
configuration lists the MBIST status word and the window handshake's three
core levels as synchronized crossings with their endpoints.

Both levels were built from an empty build folder in a new clone of
5b3d18f, started at 02:43 UTC, with ``make -j 3 final-part gds-part
views-part view-compare-part`` and then ``make final-top gds-top``. The
clone followed main to aa15ee3 during the run. The commits after 5b3d18f
change no input of a stage before the partition's final stage, and
``ECO_NET_SKIP`` (emptied in 10393df) reaches only the top's ``6_6_nets``,
which the run did not reach.

1. Partition
============

The partition was built in 3,900 s, routing taking 2,317 s of it. Synthesis
gave 47,260 cells and 7,880 flops (release 1.1: 47,546 and 7,872; the eight
new flops hold the slice QP and init type for the request). The ECO's first
extraction met its goals with no repair (setup +64.00 ps at SS, hold +7.34 ps
at FF), and the view compare passed.

Sign-off's routing check (run without the record, ``--out`` of its own)
then found one marker that the router's closing check had passed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 866 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt:
           clknet_leaf_449_core_clk and net6651 at 151.047 22.203 um

``net6651`` is a branch of the scan enable. The partition's final stage now
destroys the wires of the signal nets named in ``FINAL_REROUTE_NETS`` and
routes them again from new guides before the fill (commit aa15ee3); the
clock net is left as it is. On a copy of the build the router closed at 0
violations after two iterations, the routing check passed 6 of 6, and the
partition's LEF and its SS and FF views were written byte for byte as
before, so no stage of the top had to be redone. The copy's final stage,
GDS and views were then taken into the clone.

The partition's sign-off on that database (``signoff run
signoff/ec_part.toml -j 4``, without the record) gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1053 s
   PASS  slack        90 of 90 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 1923 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ec_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone had the specification's reference limits beside it, so lock was
judged and passed. Every check's line is in ``repair/ec_part_signoff.txt``,
and the picture of the routed partition is ``repair/ec_part_route.png``.
The mutant check's survivors are the argued ones of ``mutants.rst``,
numbered anew (pending row ``mutant-survivors``).

The project's own partition checks on the same database: ``make
check-scan`` passes (8 chains of 984 to 985 flops, 7,878 flops), and ``make
check-part`` fails only on the listed final utilization (52.1%, as in
release 1.1).

2. Top
======

The top's synthesis gave 14,503 cells (release 1.1: 14,311). Placement,
the clock tree and global routing passed (global routing at SS: setup
+7.06 ps on ``core_clk``), and detailed routing took 3,324 s and closed
with one marker in its own report:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:net2821
           bbox = (257.7960, 66.9290) - (257.8140, 66.9430) on Layer M3

The ECO stage's first extraction read setup -2.88 ps and hold -27.62 ps
with four pins over their slew limit. Its clock balance padded the register
tree at its root (top registers from 561.1 to 583.9 ps against the
partition flops' 595.7 ps). Its repair added 46 slew buffers,
could not repair the setup path to ``u_part3/core_rst_n`` (-25.7 ps,
``makeBufferedNet failed for driver input119/Y``), and added 499 hold
buffers, starting from -15.4 ps at ``u_part0/me_in_data[229]``. The
incremental global route of the 3,478 nets around the 558 changed cells
then ran for about 70 minutes and stopped:

.. code-block:: text

   ECO: 558 cells new, resized or moved, 2538 cells within reach; 3478 nets to route again
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 258 GRT-0232

``make final-top`` failed after 8,157 s, so the top with the repaired RTL
has no routed database and no sign-off. A timing report on the routed top
before the ECO (``6_4_route.odb`` with the ECO's own extraction, FF) shows
the hold path at the first partition's motion-estimation input, before the
balance:

.. code-block:: text

   299.7   data arrival time  (me_in_data[229] through input263 to u_part0/me_in_data[229])
    234.8 ^ u_part0/core_clk (ec_part)
     84.5   library hold time
   -27.6   slack (VIOLATED)

The partition's view asks for 84.5 ps of hold at its ``me_in_data`` pins
after its clock pin, while the top's input port delivers the bus 64.9 ps
after that pin. Of the partition pins with negative hold at FF in that
report, 257 are ``u_part0``'s ``me_in_data`` and ``me_in_valid``; the others
are 18 ``qz_*`` pins of ``u_part0``, 14 ``qz_data`` pins of ``u_part3`` and 3
``scan_in`` pins. The hold buffers that the top then needs
sit in the narrow strip between the west ports and ``u_part0``, which is
the likeliest place of the congestion; the congestion map was not written,
because the router stopped before it. Not done in this run: the top's
sign-off, its own checks (flat timing, views, scan shift, MBIST on the
final netlists, shift power, IR split), and the crossings check on the
final top netlist. The crossings check was run on the placed top netlist
(16 of 16 items passed, with ``u_reg_core.win_core_reset``,
``win_ack`` and ``win_busy`` matched to their new entry at
``u_reg_port.u_window_sync.first_stage`` and the 25 status bits to theirs
at ``u_tap_ctrl.u_status_sync.first_stage``), through a copy of the
configuration outside the repository that pointed its database at
``5_place.odb``.

3. Tests and CI
===============

A CI dry run on a clean clone of 8cc8a65 with an empty HOME passed all 12
steps (``signoff_top`` 1,025 s the longest, beside the run above).

4. Figures
==========

The partition's sign-off figures (``report.json`` of the run above) are
given below against release 1.1's (``signoff.csv``).

=========================================== =================== ===================
figure                                      RTL repairs         release 1.1
=========================================== =================== ===================
cells after synthesis                       47,260              47,546
flops after synthesis                       7,880               7,872
cells placed, fill left out                 58,957              59,294
setup SS and hold FF, sign-off              +64.0 and +7.3 ps   +49.5 and +11.1 ps
IR drop, worst rail                         0.412%              0.416%
power, CABAC workload, TT                   40.68 mW            40.64 mW
port skew                                   15.6 ps
coverage, lines and branches                99.44% and 98.55%   99.44% and 98.54%
mutants caught, all and control             27 of 30, 20 of 20  27 of 30, 20 of 20
final utilization (``make check-part``)     52.1%               52.1%
sign-off                                    SIGNOFF PASS, 29    SIGNOFF PASS, 29
=========================================== =================== ===================

5. Trial with one more clock pad
================================

To see whether the hold buffers cause the congestion, the top's ECO stage
was run once more on a copy of the build with ``TOP_ECO_BALANCE_TOLERANCE=4``
(``make eco-top``; the setting is 12 on main). The balance then padded the
register tree twice, to 11.4 ps after the partitions' flops:

.. code-block:: text

   ECO balance: partition flops at 595.7 ps, top registers at 583.9 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 595.7 ps, top registers at 607.1 ps
   [INFO RSZ-0032] Inserted 167 hold buffers.
   ECO: 227 cells new, resized or moved, 2159 cells within reach; 3117 nets to route again
   ECO round 2: setup -38.52 ps, hold 1.86 ps, 1 pins over their slew limit, worst slew slack -13.7% of the limit

With 167 hold buffers in place of 499 the incremental global route passed
within minutes, so the hold buffers at ``u_part0``'s inputs are the cause
of GRT-0232. The same pad moves the reference of the top's input ports
later, and the setup path from ``core_rst_n`` to ``u_part3/core_rst_n``
fell from -25.7 to -48.9 ps before repair, which the resizer cannot mend
(``makeBufferedNet failed for driver input119/Y``). In its second round
the balance, now 7.9 ps the other way, padded the partitions' clock pins
within the tighter tolerance, which left setup at -16.9 ps and 268 hold
misses to repair. The trial was stopped there and is not a result; its
lines are in ``repair/ec_top_eco_trial.txt``.

6. Next
=======

Both misses are port-to-partition paths timed against the top's register
tree. The partition's view asks 84.5 ps of hold at ``u_part0``'s
motion-estimation inputs, and the reset net to ``u_part3`` crosses the die,
so no pad of the register tree serves both. The partition's own
constraints on those inputs, and the route of the reset net, are to be
read against release 1.1's before the next top run.
