.. ============================================================================
.. ec_signoff5.rst  Closing run of both levels
.. ============================================================================

============================
Closing run of both levels
============================

``make signoff SIGNOFF_RECORD=--record`` was run from a clean clone of
commit 79edbf6 with an empty build folder. The partition's build was started
at 04:34 UTC with ``make final-part gds-part views-part view-compare-part``
in the same folder, and ``make signoff`` at 06:07 UTC found those stages up
to date by their inputs' content. Against the closing build of c165a6e
(``ec_signoff4.rst``) two things changed: the partition's views are written
by the final ``flow/views.tcl`` (input checks as tables of the pin's
transition, measured cross-clock checks), and the top's ECO balances its
clock tree on the extraction (``ec_top_balance.rst``).

The steps ended as below (``build/signoff_all/steps.txt``) by the time this
record was written.

================ ======== =================================================
step             result   time
================ ======== =================================================
build_part       pass     147 s (stages up to date, views compared)
signoff_part     pass     1,997 s, SIGNOFF PASS, 28 checks passed
check_part       pass     5 s
check_scan       pass     14 s
build_top        pass     10,280 s (synthesis to views)
signoff_top      fail     2,118 s, killed by the kernel's out-of-memory
                          killer (17 GB) beside the second sign-off run of
                          section 2.1, the MBIST runs and a CI run
check_scan_top   pass     27 s
readback_top     pass     26 s
view_compare_top fail     1,142 s, one row 1.4 ps optimistic
scan_shift       pass     222 s
mbist_chip       running  models of commit 79edbf6, without the sweep
flat_timing      later    run beside the mbist_chip step as ``make
                          flat-timing`` (same script and folder): FLAT
                          TIMING PASS in every mode at SS and FF
================ ======== =================================================

1. Partition
============

The partition's stages gave the figures of the closing build: 53,880 cells
after synthesis, 61,568 placed, a die of 176.74 x 117.99 um, and the ECO's
first extraction met its goals unchanged:

.. code-block:: text

   ECO round 1: setup 22.79 ps, hold 12.13 ps, 0 pins over their slew limit, worst slew slack 26.0% of the limit
   ECO: goals met

Its views were compared with its netlist (VIEW COMPARE PASS). The sign-off
run took 33 minutes with four jobs:

.. code-block:: text

   SIGNOFF PASS ec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +22.8 ps and hold +12.1 ps over every mode and corner, equiv and
rtl on all 8,273 registers, power 41.40 mW, coverage 99.4% and 98.5%, and
mutants 28 of 30 and 20 of 20 (control). The lock check passed against the
specification's limits.

2. Top
======

Synthesis gave 15,631 cells (3,135 flops). The stages ended as below (flow
extraction, setup at SS and hold at FF, ps):

========== =========== ========== ===========================================
stage      setup       hold       note
========== =========== ========== ===========================================
cts        see note    see note   balance: partitions' flops 585.5 to 590.5 ps, top registers' mean 589.4 ps
grt        +0.55       +14.55     core_clk group
route      +24.09      -10.51     first extraction, 0 routing violations
eco        +12.08      +6.10      four extractions, balance 581.3 to 592.1 against 586.3 ps
========== =========== ========== ===========================================

The ECO found the top's registers 49 ps early against the partitions' flops
on its first extraction and padded the register tree's root twice:

.. code-block:: text

   ECO balance: partition flops at 587.0 ps, top registers at 537.7 ps
   ECO round 1: setup 24.09 ps, hold -10.51 ps, 0 pins over their slew limit, worst slew slack 7.2% of the limit
   ECO balance: partition flops at 587.0 ps, top registers at 583.7 ps
   [INFO RSZ-0032] Inserted 40 hold buffers.
   ECO: routing attempt 1 stopped on 1 pins without access; their nets are routed again
   ECO: routing attempt 2 stopped again; every signal net is routed again
   ECO round 2: setup 20.34 ps, hold 6.16 ps, 0 pins over their slew limit, worst slew slack 13.4% of the limit
   ECO round 3: setup -9.06 ps, hold 6.10 ps, 0 pins over their slew limit, worst slew slack 22.4% of the limit
   ECO round 4: setup 12.08 ps, hold 6.10 ps, 0 pins over their slew limit, worst slew slack 4.1% of the limit
   ECO: goals not met after 3 rounds

The router found no access point at a scan flop's SE pin beside a new cell
twice, so the fallback rerouted every signal net from its guides, in 25
minutes. In round 2 two slew buffers on one net and the 170 nets routed
again around them cost 29 ps of setup, which round 3 won back. The stage
ended with setup and hold met and the slew goal short: no pin over its
limit, but 4.1% of the limit left against the 20% that the top keeps for
sign-off's extraction. The final database has 23,095 cells (SLVT 5.9%).

The top's chains check out (``make check-scan-top``, 8 chains of 372 to 374
top flops, 2,986 in all, 24 lockup latches), and the chip scan shift passes
with chains of 4,504 to 4,510 flops in 22,646 shift cycles.

2.1 Sign-off
------------

The views take about 17 minutes a corner at the top, so the top's own
sign-off step of ``make signoff`` began at 09:00 UTC. It passed its first 14
checks (equiv, rtl, bench, mutants, lvs and grid among them) and was then
killed for memory, which is a fault of how the machine was shared, not a
verdict. A second sign-off run
on the same database, ``signoff run signoff/ec_top.toml -j 8 --record --out
build/signoff/ec_top_early``, was started at 08:10 UTC, once the top's GDS
was written, since sign-off reads no view of the top. Its checks ended as
below:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  rtl          6 of 6 items passed, 73 s
   PASS  bench        17 of 17 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  lvs          7 of 7 items passed, 1627 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  power        5 of 5 items passed, 3568 s
   PASS  electrical   37 of 37 items passed, 3702 s
   PASS  slack        90 of 90 items passed, 3703 s
   FAIL  clocks       35 of 44 items passed, 4678 s
           fail port_skew/func/SS/core_clk: 0.12739 ns (at most 0.0588), scan_lockup_0/CLK at 0.678, mean 0.5506; 8 of 192 port registers over
   PASS  ir           2 of 2 items passed, 5676 s
   PASS  routing      6 of 6 items passed, 5779 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL ec_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run took 96 minutes with eight jobs (``closing5/ec_top_signoff.log``).
Its figures went to ``runs/signoff.csv``: setup +12.1 ps at SS and hold
+6.1 ps at FF (both in capture mode), IR 1.65% on VDD and 1.78% on VSS
against 1.8%, power 189.55 mW at TT in the workload, a die of 756.86 x
226.18 um (171,184 um2, inside the outline goal), 23,095 cells placed,
coverage 99.4% and 98.5%, and mutants 28 of 30 and 19 of 20 (control).
The survivors are those of ``mutants.rst``.

2.2 Port skew at the scan outputs
---------------------------------

In func, capture and mbist mode ``scan_out`` carries a budget, so the eight
lockup latches at the ends of the top chains count as its port registers.
They sit beside the ``scan_out`` pins and share one clock leaf, which the
tree reaches over a long wire that repair buffered twice:

.. code-block:: text

   40.7 1153.5 v clkbuf_4_13_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   29.8 1183.3 v max_length2387/Y (BUFx16f_ASAP7_75t_SL)
   72.6 1255.9 v wire2386/Y (BUFx12f_ASAP7_75t_SL)
   50.8 1306.7 v clkbuf_leaf_113_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    1.3 1308.0 v scan_lockup_0/CLK (DLLx1_ASAP7_75t_L)

Sign-off reads the latches' clock at 678 ps at SS against the port
registers' mean of 551 ps, a port skew of 127.4 ps at SS, 86.5 ps at TT and
66.6 ps at FF against 58.8 ps. The third build's top met the limit with 29.1 ps; why
its latches came closer to the mean was not traced. The cure is a leaf of
the latches' own, hung from the tree at the port registers' arrival as the
SRAM clock pins are, and it needs the top's tree, route and sign-off again.
It is not made here and stands in ``signoff/pending``.

3. Own checks
=============

* ``make readback-top``: READBACK PASS at SS and FF, the top's LEF and
  Liberty placed as a macro in an empty die.
* ``make view-compare-top``: VIEW COMPARE FAIL on one row, ``me_out_data``
  clock-to-output at FF 1.4 ps optimistic against flat timing (the partition
  view's lumped clock-pin wire and output transition tables,
  ``ec_top_readback.rst``).
* ``make mbist-chip``: the step runs the script and models of commit
  79edbf6. With the power-up sweep of the later commit 20fdd85 the same
  script passed on this run's netlists (``mbist_chip.rst``, section 3.3).
* ``make flat-timing``: FLAT TIMING PASS in all four modes at SS and FF,
  worst setup +22.88 ps at SS and worst hold +6.10 ps at FF, with no
  unannotated or partly annotated net. It was started by hand beside the
  ``mbist_chip`` step, so that it ended before this record.
* ``make handoff``: HANDOFF PASS, 31 files in ``build/handoff``, commit
  79edbf6.

4. Not run or not finished
==========================

* ``signoff run --release`` at either level: the top is not signed off, and
  the partition's release verdict is that of the closing build.
* The steps of ``make signoff`` still running when this record was written
  are marked so in the table above.
