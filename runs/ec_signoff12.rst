.. ============================================================================
.. ec_signoff12.rst  Layout of the RTL repairs, second run of the top
.. ============================================================================

================================================
Layout of the RTL repairs, second run of the top
================================================

The first run of the RTL repairs (``ec_signoff11.rst``) signed off the
partition and stopped in the top's ECO. This run reads the two misses that
stopped it, changes the top's ECO stages, and builds the top again from
its routed database ``6_4_route.odb`` of that run, in the same clone and
build folder. Nothing before the top's ``6_5_eco`` changed: the partition,
its views and the top's stages up to detailed routing are those of the
first run, and their stamps did not change.

1. The two misses
=================

Both were read in OpenROAD sessions on the top's ``6_4_route.odb`` with
the ECO's first extraction (``6_5_eco_1.spef``), before any pad.

Hold at ``u_part0``'s motion-estimation inputs. The four partitions' clock
pins arrive at 372.2, 342.6, 342.2 and 362.4 ps at SS (``u_part0`` to
``u_part3``), so ``u_part0``'s flops are the latest, about 17 ps after the
partitions' mean, while the pass-through inputs count their budget from
the mean of the top's registers. The ECO's balance brings that mean level
with the partitions' mean (within 12 ps), which leaves ``u_part0``'s inputs
short: before the balance 257 of the 292 partition inputs with negative
hold were its ``me_in`` pins. Their hold buffers all sit in the 10 um strip
between the west ports and ``u_part0`` (the partition's origin is at
x = 9.984 um), and 499 of them stopped the incremental global route.

Setup from ``core_rst_n`` to ``u_part3``, capture mode, SS:

.. code-block:: text

   470.4 1032.1 v input external delay
    74.2 1106.2 v core_rst_n (in)                     cap 22.9 fF, slew 143.1 ps
    42.2 1148.4 v input119/Y (BUFx12f_ASAP7_75t_SL)
    79.4 1227.8 v wire3136/Y (BUFx16f_ASAP7_75t_SL)
    80.7 1308.5 v wire3135/Y (BUFx16f_ASAP7_75t_SL)
    38.9 1347.4 v u_part3/core_rst_n (ec_part)        slew 120.3 ps
         1344.5   data required time
          -2.9    slack (VIOLATED)

The port is on the south edge at x = 286.0 um, and its buffer ``input119``
stood at y = 89.4 um, beside the partitions' south edge (y = 98.1 um),
where placement had pulled it towards its loads. The port's own driver, a
BUFx2 in the constraints, then drove 89 um of wire: 74.2 ps with a
143.1 ps edge. Every pad of the register tree moves the port's reference
about 23 ps later and takes as much from this path.

A trial session moved ``input119`` beside its port (legalized at 285.55,
2.16 um), routed its nets again and extracted afresh:

.. code-block:: text

     9.1 1041.1 v core_rst_n (in)                     cap 2.6 fF, slew 20.9 ps
    22.3 1063.5 v input119/Y (BUFx12f_ASAP7_75t_SL)
   130.8 1194.3 v wire3136/Y (BUFx16f_ASAP7_75t_SL)
    81.2 1275.5 v wire3135/Y (BUFx16f_ASAP7_75t_SL)
    38.9 1314.4 v u_part3/core_rst_n (ec_part)
          30.1    slack (MET)

The path gained 33 ps. A second trial that also gave the reset spans a
rule of double width and spacing left 857 routing markers after the first
pass and was stopped.

2. Changes
==========

* d8b5048: the ECO's balance aims the top's registers 12 ps after the
  partitions' flops (``TOP_ECO_BALANCE_TARGET``), within the old
  tolerance of 12 ps, so the window runs from level to about one pad late.
  The first run's trial with a tighter tolerance had shown that one more
  pad needs 167 hold buffers and routes; the goal also keeps the second
  round from padding the partition pins back.
* 8827587: ``6_6_nets`` first moves every input port's buffer that lies
  more than ``ECO_PORT_REACH`` (20 um) from its port, on a path under the
  setup goal, beside its port, routes its nets again and extracts afresh,
  and only then measures the spans for repeaters. A test run of the stage
  on ``6_4_route.odb`` moved ``input119`` (89.9 um from its port) and read
  setup +18.94 ps for the whole top afterwards.
* a14a1fe, reverted in 396807f: setup repair without buffers. The top's
  ECO with the new goal stopped in its third round with RSZ-0074 (``Failed
  to build tree from global routes for pin 'rebuffer3221/Y' ... found
  route to 1 pins, expected 2``). The same stop came again with setup
  repair limited to sizing and swaps, so the buffer came from that round's
  slew repair, which keeps a fifth of the limit free, on the reset net.
* 4ddec42: the top's ECO stops after two rounds (``TOP_ECO_ROUNDS``). Its
  third extraction read setup -37.75 ps (paths from ``core_rst_n`` only),
  hold +4.96 ps, no pin over its slew limit and 13.6% of the limit free at
  the worst pin.
* c208a7c: the top's final stage routes the nets of
  ``TOP_FINAL_REROUTE_NETS`` (``net2821``) again before the fill, and
  now gets the top's upper layer.

3. Result
=========

``make final-top gds-top`` from ``6_5_eco`` on (main at 4ddec42, then
c208a7c for the final stage) ran through to the GDS. Stage times:
``6_5_eco`` 1,841 s, ``6_6_nets`` 2,374 s, ``6_final`` 169 s (first) and
1,155 s with the GDS (with the net routed again). The stages' lines are in
``repair2/ec_top_eco.txt`` and the picture is ``repair2/ec_top_route.png``.

.. code-block:: text

   ECO round 3: setup -37.75 ps, hold 4.96 ps, 0 pins over their slew limit, worst slew slack 13.6% of the limit
   6_6_nets: input119, buffer of core_rst_n, 89.9 um from its port, slack -37.75 ps: moved beside the port
   6_6_nets after the port buffers: setup 13.41 ps, hold -17.85 ps, 0 pins over their slew limit
   6_6_nets: 6 BUFx2_ASAP7_75t_L in front of u_core_reset.release_n[0]$_DFF_PN0_/RESETN
   6_6_nets after: setup 12.70 ps, hold 4.46 ps, 0 pins over their slew limit

The hold miss after the port move was the removal check at the core reset
synchronizer, which the stage's removal chains then took to +68.58 ps.
Hold buffers: 167 and 12 (499 in the first run). The top's registers end
8 ps after the partitions' mean at SS (``6_final_balance.rpt``: flops
587.5 to 616.8 ps, registers' mean 609.5 ps).

One routing marker stays: M3 spacing between VSS and ``net2821`` at
257.796 66.929 um, left by detailed routing and reported by every ECO
route. ``net2821`` is a scan-enable branch to the SE pins of
``u_ctx_init``'s flops, two of which sit in adjacent rows at that point.
Routing it again from new guides left the same marker
(``repair2/ec_top_final_drc.txt``), so the cause is the pins' access and
not the wire; moving one of the two flops is the likely cure, and was not
tried.

4. Sign-off
===========

The partition's sign-off with the record (``signoff run
signoff/ec_part.toml -j 4 --record``) passed on this build:
SIGNOFF PASS, 28 checks (``repair2/ec_part_signoff.txt``; the record check
is not applicable when the figures are written). ``make check-scan``
passed (8 chains, 7,878 flops) and ``make check-part`` failed only on the
listed utilization, 52.1%.

The top's sign-off did not run to its end. ``make signoff
SIGNOFF_RECORD=--record`` was started twice and stopped both times, first
for the routing marker and then because the session's time ran out; a run
of the timing and routing groups alone was stopped at its start. So the
top with the repaired RTL has no sign-off, its own checks (flat timing,
views, scan shift, MBIST on the final netlists, shift power, IR split)
have not run on it, and ``runs/signoff.csv`` still holds release 1.1's
figures. The routing check would fail on the marker above.
