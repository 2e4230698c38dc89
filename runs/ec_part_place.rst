.. ============================================================================
.. ec_part_place.rst  Partition placement runs
.. ============================================================================

===================
Partition placement
===================

1. Result
=========

The first placements of the partition on its designed floorplan missed setup
by 261 ps and then 175 ps. Grouping the failing paths by startpoint showed that
only two ports failed, and that every register-to-register path met timing.

.. code-block:: text

   -175.4 ctx_done
   -114.4 bs_ready

Both ports arrive half a period late from the top (input delay 588 ps), and
both fed the stall logic of long pipelines: ``ctx_done`` through the scheduler
into ``blk_scan``, ``bs_ready`` through the output FIFO's pop logic. The
specification requires every path between a partition and the top to start and
end at a register, so the fix was in the RTL. ``ctx_done`` is now registered at
the boundary, and ``bs_ready`` moves only a two-entry output register whose own
upstream ready is a flip-flop.

2. Before and after
===================

The figures before and after the fix are given below.

=================== ============ ===========
figure              before       after
=================== ============ ===========
WNS                 -175.4 ps    +85.1 ps
TNS                 -37.2 ns     0
worst hold          +23.5 ps     -13.9 ps
cells after place   --           55,236
=================== ============ ===========

The five worst setup paths after the fix start at ``u_se_sched.phase``, the VLC
engines' stage-3 level registers and the context update register, with +85 to
+103 ps. Hold is repaired only after the clock tree, which has not been built.

3. Not checked
==============

Timing rests on placement parasitics and ideal clocks. The SRAMs have a
typical view only, so every figure that crosses a macro is an estimate.
