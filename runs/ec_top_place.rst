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

2. Third run
============

With those two changes the top missed setup by 81 ps, on two endpoints only.

.. code-block:: text

   u_part3/scan_en (ec_part)             705.78  786.71  -80.93 (VIOLATED)
   u_part0/scan_en (ec_part)             700.38  765.45  -65.07 (VIOLATED)

The path is the top's ``scan_en`` port to the partitions' pins at either end of
the row, timed at the core period with 40% of it spent outside, because the
flow's mode leaves ``scan_en`` free. A false path from ``scan_en`` in the
flow's mode was tried first, and the flow's own check stopped the partition's
placement on it, because every scan flip-flop's enable pin then became an
unconstrained endpoint.

.. code-block:: text

   FLOW ERROR: timing setup at place is incomplete: 8173 problem(s)
   FLOW ERROR:   unconstrained endpoint _97642_/SE

``scan_en`` is static in every sign-off mode (held at 1 in shift and at 0 in
capture), so in the flow's mode it is now timed from the clock edge with no
delay outside, and its buffer tree is built for one period. The shift paths
between flip-flops stay timed there, which is what the free ``scan_en`` is for.

================ =========== =========== ===========
figure           first       second      third
================ =========== =========== ===========
WNS              -1,647 ps   -957 ps     -81 ps
TNS              -8.2 ns     -1.1 ns     -0.15 ns
worst hold       +36 ps      +37 ps      +36 ps
================ =========== =========== ===========

3. Open
=======

The top has no power grid, scan chains or clock tree yet, and has not been
placed again since the last constraint change. Its timing rests on a model of
the placed partition, so every top figure is an estimate.
