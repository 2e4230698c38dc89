.. ============================================================================
.. ec_top_balance.rst  Top clock balance after routing
.. ============================================================================

=================================
Top clock balance after routing
=================================

1. Cause
========

The closing build's routed top missed hold at 427 partition inputs by up to
24.6 ps at FF, where global routing had met it by 13.4 ps. Flat timing of
the third build missed setup at SS on two paths that start at top ports,
``core_rst_n`` into ``u_part3`` in capture mode (-54.49 ps) and
``axis_tready`` to ``axis_tkeep[6]`` (-8.87 ps). All three come from one
fault: the top's tree is balanced at CTS on estimated wires, and after
routing the top's registers are clocked about 50 ps before the partitions'
flops at SS.

The tree step pads the partitions' clock pins and the root of the register
tree until the partitions' flops (each pin's arrival plus the insertion
delay of its timing view) sit at the mean arrival of the top's own
registers. The closing build's tree step ended with the partitions' flops at
587.2 ps and the top's registers at 586.3 ps. The same arrivals were read
from the global routing estimate and from the ECO's first extraction, in
OpenROAD sessions on ``6_3_grt.odb`` and ``6_4_route.odb`` (latest arrival
at the buffer's output at SS, mean over each tree level, and the mean load
of the level's nets):

======================== ====== ============ ============ ========== ===========
clock buffers            count  global route extracted    change     load, fF
======================== ====== ============ ============ ========== ===========
register root delays     4      157.6        143.1        -14.6      3.0, 2.5
register tree, level 1   6      375.5        346.2        -29.3      9.2, 5.6
register tree, level 2   4      446.4        407.7        -38.7      10.1, 6.5
register tree, level 3   8      482.1        438.4        -43.7      9.6, 6.7
register tree, level 4   16     524.1        476.4        -47.7      34.9, 29.5
register tree, leaves    192    600.2        547.7        -52.5      11.9, 10.8
partition branch root    2      222.2        208.7        -13.5      15.0, 13.4
``u_part0`` clock pin    1      359.9        373.3        +13.4
``u_part2`` clock pin    1      359.4        348.8        -10.6
======================== ====== ============ ============ ========== ===========

The register tree's nets extract 10 to 40% lighter than the estimate, and
its leaves come 52 ps earlier. The partition branch changes little on the
whole, and the four clock pins, which the estimate gave within 2 ps of each
other, spread over 24.5 ps. The mean arrival of the top's registers at SS
fell from 565.3 to 514.5 ps, while the partitions' flops stayed at about
606 ps.

Each of the three misses follows from this. A pass-through input counts its
budget from a top register near the mean, so its data arrives 30 ps
earlier at FF against the partition's clock. In flat timing the mean takes
in the partitions' 33,000 flops as well, so the reference register sits
near the partitions' flops, and a top register 84 ps before it
(``axis_tkeep[6]``) loses that much setup on an input's budget. The
``core_rst_n`` path into ``u_part3`` starts from the same late reference.

2. Fix
======

The top's ECO measures the balance again on each extraction, in the same
terms as the tree step, and pads the earlier side with one BUFx12 at a time
beside its clock pin: the register tree's root when the top's registers are
early, every partition clock pin when they are late. It stops within half a
pad's delay (``TOP_ECO_BALANCE_TOLERANCE``, 12 ps at SS), or when the sign
changes, and pads only one side, so that the two never chase each other.
Repair of setup, hold and slew then runs on the padded tree in the same
round. The balance is an ECO goal like the slacks, and the stage reports it
(``6_5_eco_balance.rpt``). The procedures are in ``flow/eco_balance.tcl``,
which the ECO sources at the top only; the partition's ECO is unchanged
(its closing result, +22.79 ps and +12.13 ps, came out the same with the
new script).

A first version padded both sides in turn with a tolerance of 10 ps, below
the 23 ps step of one pad, and added eight pads across the two sides before
it stopped.

3. Result on the closing build
==============================

The ECO was run on a copy of the closing build's ``6_4_route.odb`` with the
closing build's partition views (OpenROAD, 4 threads, 8 for detailed
routing, about 33 minutes for three rounds):

.. code-block:: text

   ECO balance: partition flops at 605.7 ps, top registers at 548.1 ps
   ECO round 1: setup 21.84 ps, hold -24.63 ps, 0 pins over their slew limit, worst slew slack 7.9% of the limit
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 605.7 ps, top registers at 570.8 ps
   ECO balance: register tree padded at its root
   ECO balance: partition flops at 605.7 ps, top registers at 594.0 ps
   [INFO RSZ-0046] Found 141 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 142 hold buffers.
   ECO: 155 cells new, resized or moved, 2814 cells within reach; 3486 nets to route again
   ECO balance: partition flops at 605.2 ps, top registers at 595.7 ps
   ECO round 2: setup 16.75 ps, hold 5.30 ps, 0 pins over their slew limit, worst slew slack 18.5% of the limit
   ECO: 4 cells new, resized or moved, 179 cells within reach; 327 nets to route again
   ECO round 3: setup 16.76 ps, hold 6.26 ps, 0 pins over their slew limit, worst slew slack 20.3% of the limit
   ECO: goals met

After the two pads the worst hold before repair was -8.8 ps (TNS -16.6 ps,
at ``u_merger.sram_wdata[7]``), against -24.6 ps (TNS -5,356 ps) before. The
closing run's ECO had put 1,148 hold buffers on the unbalanced tree, and its
incremental global routing of 4,739 nets did not end in over an hour; here
142 buffers and 3,486 nets routed in ten minutes a round.

``tools/flat_timing.py`` was then run in func and capture mode at SS and FF
on this database after the final step (``finish_top.tcl``), with the
closing build's partition netlist and SPEF. It passed, with every crossing
net annotated in full (2,547 nets). Worst slack in ps:

======== ====== ============== ============= ============== =============
mode     corner setup, third   setup, here   hold, third    hold, here
======== ====== ============== ============= ============== =============
func     SS     -8.87          +22.88        +32.85         +30.73
func     FF     +173.24        +177.38       +8.80          +6.26
capture  SS     -54.49         +22.88        +32.85         +19.41
capture  FF     +173.24        +177.38       +8.80          +6.26
======== ====== ============== ============= ============== =============

The third build's figures are from runs/flat_timing.rst, on a different
build, and are given for the paths that missed there. The worst hold at FF
is inside the top, at ``u_merger.sram_wdata[105]``, and across a partition
pin it is +13.51 ps.

4. Not checked
==============

* Shift and mbist mode were not run in the flat timing above.
* The tree step and global routing still balance on estimated wires; the
  ECO corrects the result after routing instead of making the estimate
  match the extraction.
* The spread between the four partition clock pins after routing (24.5 ps
  at SS) is not padded by the ECO, which balances the mean only; hold
  repair covers the paths between neighbouring partitions.
