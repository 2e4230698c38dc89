.. ============================================================================
.. ec_top_place.rst  Top-level placement runs
.. ============================================================================

=====================
Top-level placement
=====================

1. Result
=========

The top was placed with the partitions as abstracts and a timing model taken
from the placed partition. The first run missed setup by 1,647 ps and the second
by 957 ps. Both failures came from the flow's own constraint mode, which
leaves ``scan_en`` and ``test_mode`` free so that shift paths get repair.

.. code-block:: text

   Startpoint: test_mode (input port clocked by core_clk)
   Endpoint: reg_ack (output port clocked by cfg_clk)
                               -1647.4   slack (VIOLATED)
   Startpoint: cfg_rst_n (input port)
   Endpoint: reg_ack (output port clocked by cfg_clk)
                                -957.2   slack (VIOLATED)

``test_mode`` is static in every sign-off mode, so its own paths are now false
in the flow's mode only. With ``test_mode`` free, the reset synchronizers'
bypass carries ``cfg_rst_n`` to ``reg_ack``, which the functional crossing
bound of 1,176 ps could not cover against the 2,000 ps output budget. In the
flow's mode the reset pins now take the test modes' input delay of 40% of the
period, as the tester times them there.

2. Open
=======

The next worst paths were ``scan_en`` to the partitions' ``scan_en`` pins, at
-86 ps and -66 ps, across the 500 um row. The top has no power grid, scan
chains or clock tree yet, and has not been placed again since the constraint
change.
