.. ============================================================================
.. eco_fallback.rst  Trial of the ECO stage's full reroute
.. ============================================================================

=============================
ECO stage full reroute trial
=============================

1. Run
======

The ECO stage has a last resort for a detailed route that stops twice on
pins without an access point (DRT-1231). It destroys the wire of every
signal net, keeps the global-route guides and routes the whole block again.
That path had never run, so it was run once by itself on a copy of the third
routed partition's ECO database (``build/ec_part/6_5_eco.odb``, SHA-256
``18066749...28b54f5``). That database had one repaired cell and met the
stage's goals in its second round.

A script outside the repository loaded the copy as the stage does.
It sourced ``corners_top.tcl``, called ``load_corners``, set
``::clock_tree_built``, read the partition's constraints and set the
synthesis dont-use list. It then evaluated only the ``proc`` commands of
``flow/eco.tcl``, so that ``destroy_wires``, ``extract_and_read`` and
``worst_slacks`` are the stage's own text, and no round ran. The list of
signal nets and the router's options are copied from ``repair_round``,
because they are not procedures there. Settings came from
``flow/settings.mk`` (M2 to M6 for signals, M4 and up for clocks, 64
iterations), with ``THREADS`` and ``ROUTE_THREADS`` both at 4.

.. code-block:: tcl

   global_route -start_incremental
   destroy_wires $signal_nets
   global_route -end_incremental -congestion_report_file $reports/fallback_congestion.rpt
   set_routing_layers -signal M2-M6
   set_routing_layers -clock M4-M6
   set_thread_count 4
   detailed_route -output_drc $reports/fallback_drc.rpt -droute_end_iter 64 -verbose 1
   write_db $out/fallback.odb
   extract_and_read $out/fallback.odb $out/fallback_after.spef

Slack before and after comes from the stage's extraction in a session of
its own and from ``report_stage``. The wire length is the router's total and
also a sum over the signal nets' database wires on routing layers. A net with
two or more terminals and no wire counts as unrouted.

2. Result
=========

The reroute finished with no violation and no unrouted net. The whole run
took 50 minutes on four threads, of which 45 were the reroute and 40 the
router itself. Setup at SS lost 3.0 ps and hold at FF stayed where it was.
Both still meet the stage's goals of 5 ps and 6 ps.

========================== ====================== ======================
figure                     before (ECO database)  after full reroute
========================== ====================== ======================
worst setup, SS            +30.17 ps              +27.14 ps
worst hold, FF             +8.80 ps               +8.82 ps
setup and hold TNS         0 and 0                0 and 0
router violations          0                      0
router wire length         356,663 um             356,432 um
wire length in database    357,225 um             356,996 um
vias                       650,081                648,362
nets without a wire        0                      0
slew and load violators    none                   none
setup skew, core_clk       83.95 ps               84.43 ps
========================== ====================== ======================

The "before" router figures come from the stage's own last route of this
database. The slack before equals that of the stage's second round, so the
extraction and timing were set up as the stage sets them. The worst setup
path moved from ``u_ctx_store.u_sram.wdata[0]`` to ``wdata[56]``, both from
``store_update_ctx[0]``. The worst hold path is unchanged, into the context
SRAM.

The router's own lines:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     466750
   [INFO DRT-0199]   Number of violations = 21967.
   [INFO DRT-0199]   Number of violations = 3001.
   [INFO DRT-0199]   Number of violations = 2229.
   [INFO DRT-0199]   Number of violations = 95.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:33:11, elapsed time = 00:40:04, memory = 10646.16 (MB), peak = 11387.49 (MB)
   Total wire length = 356432 um.

Global routing printed nothing between ``-start_incremental`` and
``-end_incremental`` and wrote no congestion report. Destroying wires
therefore marked no net for global routing again, and the router read the
same 466,750 guides as the stage's own route of this database. In the stage
the fallback destroys the wires after its round's ``-end_incremental``,
outside any bracket. Since the bracket here changed nothing, that order
should give the router the same guides.

The stage reads a pin's name from the DRT-1231 line by a regular expression.
On the line from the third partition's earlier trial,
``u_blk_scan.queue\[0\]\[40\]$_DFFE_PP_/SE``, ``findITerm`` found the pin
from the escaped name at the first lookup.

The fallback is worth keeping. It routes this partition clean from its
guides and loses a few picoseconds of setup. It costs about 45 minutes at
four threads, against 10 minutes for the whole ECO stage as it ran on this
build. This run calls for no change to the stage.

3. Not checked
==============

DRT-1231 was not provoked, so the two failed routes that lead to the
fallback, the router's state after a failed call in the same session and the
error after a third failure did not run. The fallback ran on a freshly loaded
database with no repair before it. The router ran on four threads, where the
settings give eight for the stage. The router's result depends on the count,
so the stage's own fallback would route differently.

Sign-off was not run on the rerouted database, and neither were fill, the
final stage, the GDS or antenna checks. Connectivity rests on the router's
own check and on the count of nets without a wire. The top level, which
routes up to M7, was not tried.

The run's scratch files (the script ``fallback.tcl``, its settings, log and
reports) were kept outside the repository and are not part of it.
