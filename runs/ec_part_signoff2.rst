.. ============================================================================
.. ec_part_signoff2.rst  Second and third routed partition, whole sign-off
.. ============================================================================

===================================================
Second and third routed partition, whole sign-off
===================================================

1. Run
======

The partition was rebuilt from synthesis with tree and repair margins of
20 ps (``make final-part gds-part views-part`` on commit e9547d0 with the
flow changes of 76cb518 not yet in). The tree met setup by 47 ps and hold by
18 ps at FF, global routing had no overflow and left +24 ps and +14 ps, and
detailed routing ended with no violation in 38 minutes on eight threads.
On the flow's extraction the routed partition met setup by 45.2 ps at SS
and hold by 7.5 ps at FF, so the new ECO stage, with a 6 ps hold goal at
the time, changed nothing.

``signoff run signoff/ec_part.toml -j 4`` then ran every check in 36
minutes and gave SIGNOFF FAIL, with 21 checks passed.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   FAIL  slack        90 of 91 items passed
         fail pending/*: nothing fails under the pending row ec_part:slack: remove the row
   FAIL  routing      5 of 19 items passed
         fail rules/Min_Area/M2: 14825 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  clocks       16 of 20 items passed
         fail slew/func/TT: 106.21 ps (at most 60), cb_bist_addr[7]$_DFFE_PP_/CLK; 10 of 8183 pins over
   FAIL  rtl          3 of 6 items passed
         fail registers: 4628 of 7936 registers' next states differ from the RTL
   FAIL  drc          2 of 8 items passed
         fail rule/V1.M2.EN.2: 13113 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  gatesim      22 of 24 items passed
         fail final/test=mbist_fail,...: fail bits 0x000000, expected 0x041200
   ERROR record       0 of 1 items passed
   figures: ... setup_slack_ns=0.04518 hold_slack_ns=0.007492 power_mw=41.171 ...

2. Causes and fixes
===================

* routing, drc and lvs: the ECO stage had extracted parasitics before it
  wrote its database, and extraction drops the router's 103,658 patch
  wires. Extraction now runs in a session of its own that writes only the
  SPEF, and the ECO stage copies the routed database when it has nothing to
  repair. With the patches back, ``--only routing,lvs,drc,gatesim`` passed
  all four (routing 6 of 6, lvs 7 of 7, drc 3 of 3, gatesim 24 of 24).
* gatesim, mbist_fail: the flattened netlist names the SRAMs
  ``\u_u_nbr_row.u_sram.u_macro``, so the models' stuck-bit paths matched no
  instance and MBIST found nothing. The models now compare names without
  escapes and without the ``u_`` prefix of each level.
* clocks: the tree hung two SRAMs (the context store and the neighbour row)
  on one register leaf, whose edge slowed to 133 ps at SS. Each SRAM now has
  a leaf buffer of its own beside its clock pins, driven from the trunk net
  of the nearest leaf, and the slowest SRAM clock edge is 51 ps at SS with
  placement parasitics.
* rtl: 383 registers of the RTL and 386 of the netlist had no partner,
  mainly because memory widening had merged the words of arrays written in
  one loop (``u_se_sched.run_slot``). Synthesis now maps memories to
  registers word by word before generic synthesis. A trial of the rtl check
  on the new floorplan netlist still failed, with 246 and 67 registers
  without a partner and 4,303 next states different. The bench passes on
  both netlists, and the cause is listed in signoff/pending.
* slack: the pending row was removed.

3. ECO stage
============

A first trial of the ECO stage with an 8 ps hold goal repaired two cells and
then started detailed routing on a database whose patches extraction had
dropped. The router reported 758,352 violations in its first iteration and
was stopped. The same stage on a copy of the routed database, with
extraction in its own session and a 10 ps goal, changed 5 cells, routed
10 nets again with no violation in 15 minutes on four threads, and took
hold at FF from +7.49 ps to +10.58 ps with setup unchanged (+45.18 ps).
The goal is now 10 ps.

4. Third routed partition and its whole run
===========================================

With the fixes above (synthesis word by word, SRAM leaf buffers, extraction
in its own session), the partition was built again from synthesis
(``make final-part gds-part views-part``, flow of commit 3399569). The
placement met setup by 41 ps with ideal clocks, the tree by 26 ps (hold
+18 ps at FF), global routing had no overflow (+21 ps, hold +13 ps), and
detailed routing ended with no violation in 43 minutes on eight threads.
Extracted, setup is +31.9 ps at SS and hold +6.9 ps at FF, which meets the
ECO stage's 6 ps goal, so the ECO changed nothing. Eight chains of 995 and
996 flops were stitched.

The ECO's 10 ps goal was tried on this database first. It inserted four hold
buffers, and detailed routing then stopped on a pin that had no access
point, next to none of the moved cells, even with a free site on each side
of them and the wires of 764 nets around them destroyed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_blk_scan.queue\[0\]\[40\]$_DFFE_PP_/SE does not have access point

The goal went back to 6 ps, which is the flat-timing margin, and the stage's
last resort, a reroute of every signal net, is written but was not run.

``signoff run signoff/ec_part.toml -j 4`` on this build took 27 minutes:

.. code-block:: text

   PASS  slack        90 of 90 items passed
   PASS  clocks       20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed      (VDD 0.358%, VSS 0.401%, at most 0.6)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed      (27 of 30, control 19 of 20)
   ERROR record       0 of 1 items passed      (no row in runs/signoff.csv yet)
   SIGNOFF FAIL ec_part (not signed off): 27 passed; failed: record; open: rtl

========================== ============ ============
figure                     second build third build
========================== ============ ============
cells after synthesis      53,461       52,236
cells routed               61,282       59,434
setup at SS, ps            +45.2        +31.9
hold at FF, ps             +7.5         +6.9
slowest clock edge, TT     106 ps       within 60 ps
checks failed              8            record; rtl open
========================== ============ ============

The record row was then written by a run with ``--record``.
