.. ============================================================================
.. ec_top_readback.rst  Top views read back and held against flat timing
.. ============================================================================

=================================================
Top hand-off views read back in a chip
=================================================

1. Read-back
============

``tools/readback.tcl`` reads the top's hand-off views as chip integration
reads them, one corner a session. The session reads only the kit's
technology and cell LEFs, ``ec_top.lef`` and ``ec_top_CORNER.lib``, and the
kit's BUFx2 library of the same corner for the driving cell. It writes a
chip module whose ports connect one to one to an ``ec_top`` instance,
floorplans an empty die 40 um wider and taller than the block, places the
block as a fixed macro 20 um inside the core and checks that it lies in the
core with its origin on the site and row grid. It then times the chip with
the port budgets of the integration notes (section 8): the three clocks at
1176, 5000 and 20000 ps, asynchronous to each other, 35 and 8 ps of
uncertainty, 5% derates, BUFx2 on every input and 5 fF on every output.

The run fails unless every timing group of the Liberty file, with each of
its table edges, is the last arc of a constrained path, every port other
than the clocks, ``test_mode`` and ``reg_addr[1:0]`` is timed, and
``check_setup`` and ``report_check_types`` (slew, capacitance, fanout)
print nothing. ``test_mode`` is held at 0, since it is static in every mode
and the views leave it untimed. ``reg_addr[1:0]`` are ignored by the block
and must have no arc in the view.

Three settings differ from a plain reading of section 8, and each follows
the block's own constraints.

* The clocks stay ideal. OpenSTA then takes the view's insertion delays off
  every arc and check ("macro clock tree delay" in the reports), so the
  block's registers see the ideal edge. The block's own constraints count
  the budgets from such a register (``at_mean_arrival``), not from the
  clock pin. With propagated clocks and no chip tree, the same session
  gives hold slacks of -232 to -380 ps on the ``core_clk`` ports, because
  the block's registers are then a whole insertion delay behind the edge
  at the pin.
* ``scan_en`` is static at speed and moves only in shift, at the tester's
  10 ns period. It is timed at the core period with no outside delay, as
  the block's flow times it, and also against ``cfg_clk``. With 40% of the
  core period outside, its setup misses by 286 ps at SS.
* ``scan_out`` takes the fifth of the core period that the block allows it
  outside shift. With 40%, ``scan_out[7]`` misses setup at SS by 45.2 ps.

``trst_n`` is timed against ``tck`` with the block's bound of half a TCK
period, and the resets against their clocks as in the test modes.

The proposed Makefile target runs both corners:

.. code-block:: make

   # The top's views read back as a chip reads them, one corner a session
   readback-top: $(TOP_VIEWS) $(TOP_DIR)/views/ec_top.lef
   	@mkdir -p $(BUILD)/readback
   	@for corner in SS FF; do \
   	  VIEW_DIR=$(TOP_DIR)/views VIEW_CORNER=$$corner READBACK_DIR=$(BUILD)/readback \
   	    $(OPENROAD_RUN) tools/readback.tcl > $(BUILD)/readback/readback_$$corner.log 2>&1; \
   	  status=$$?; grep '^READBACK' $(BUILD)/readback/readback_$$corner.log; \
   	  [ $$status -eq 0 ] || exit 1; \
   	done

The read-back passed at both corners on the top's views of the current
``flow/views.tcl``, written on the third build's routed top (section 3).
The placement line and the checks, at FF:

.. code-block:: text

   READBACK placement: block 747.648 x 224.832 um at (40.068, 40.500) in a core of (20.034, 20.250) to (807.624, 284.580)
   READBACK arcs: 4233 arc edges timed, 0 not timed, 6 insertion delays read
   READBACK ports: 1289, 0 untimed, unused without arcs: reg_addr[0] reg_addr[1]
   READBACK check_setup: 0 lines
   READBACK report_check_types: 0 lines
   READBACK PASS FF

The worst slack of each port group, in ps, is given in the next table.

=============== ======= ========= ========= ========= =========
group           ports   SS setup  SS hold   FF setup  FF hold
=============== ======= ========= ========= ========= =========
qz*             520     168.69    175.13    390.83    86.08
axis_*          149     100.89    141.01    249.27    58.50
me_*            514     252.12    157.59    424.42    83.01
reg_*           79      384.52    171.88    638.57    93.44
TAP             3       9572.34   84.70     9753.68   50.59
scan, reset     20      42.21     125.88    258.24    77.28
=============== ======= ========= ========= ========= =========

The script was seen to fail on a copy of the FF view in which the setup arc
of ``qz0_valid`` names ``tck`` and the arc of ``tdo`` is removed:

.. code-block:: text

   READBACK arc not timed: qz0_valid tck setup_rising fall
   READBACK arc not timed: qz0_valid tck setup_rising rise
   READBACK untimed port: qz0_valid
   READBACK untimed port: tdo
   READBACK FAIL FF: 2 arc edges of the view not timed
   READBACK FAIL FF: 2 ports untimed
   READBACK FAIL FF: check_setup is not clean
   READBACK FAIL FF

2. View against flat timing
===========================

``tools/view_compare.py --level top`` compares the top's views with flat
timing of the chip's final netlists: the top's netlist with the partition's
netlist in all four instances and the chip SPEF that ``tools/flat_timing.py``
joins at the partition pins. Both sides are timed in the conditions of the
partition's comparison (runs/ec_part_views.rst, section 5), now with all
three clocks. Every input and output is timed against every clock, with the
clocks asynchronous, so that each check is found under its own clock. The
netlist side carries the levels' derates (5%, and 10% on all four SRAM
types), the view side the 5% of the level above. Input-to-output delays
(``cfg_rst_n`` to ``reg_ack``) are compared as well. ``--level part``, the
default, is the partition's comparison as before.

The proposed Makefile target is:

.. code-block:: make

   # The top's views against flat timing of the chip's final netlists
   view-compare-top: $(TOP_VIEWS) $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
   	tools/view_compare.py --level top --out $(BUILD)/view_compare_top

The tables below are from the third build's final netlists and SPEFs, with
the top's views before and after the changes of section 3. Each figure is
the worst over a group's pins, in ps. The margin is the view's safe side,
taken pin by pin, so a negative margin is an optimistic view. The
clock-to-output is counted from the launching clock edge at the pin.

=========== ========= ======== ====== ====== ========= ========= ======== ====== ====== =========
group       SS latest view     margin margin SS        FF        view     margin margin FF
            flat      after    before after  earliest  earliest  after    before after  latest
                                             flat/view flat                             flat/view
=========== ========= ======== ====== ====== ========= ========= ======== ====== ====== =========
qz*         879.1     889.9    10.8   10.8   679/751   416.2     417.6    -1.4   -1.4   530/498
axis_*      748.3     748.3    0.0    0.0    516/547   311.5     311.5    0.0    0.0    461/437
me_*        818.3     825.8    7.3    7.3    640/673   391.0     390.1    -0.2   -0.2   484/468
reg_*       675.5     675.5    0.0    0.0    347/366   225.7     225.7    0.0    0.0    396/349
TAP         352.1     352.1    0.0    0.0    290/310   169.4     169.4    0.0    0.0    201/190
scan, reset 712.8     721.9    8.4    8.4    599/630   369.0     367.4    1.3    1.3    440/422
=========== ========= ======== ====== ====== ========= ========= ======== ====== ====== =========

The SS view serves the latest and the FF view the earliest clock-to-output.
The other side of each view is optimistic by the spread between the paths,
as section 2.1 of the integration notes states, and is given for
reference. The input-to-output delay of ``cfg_rst_n`` to ``reg_ack`` was
273.9 ps earliest at FF in flat timing, 301.2 ps in the view before (27.3 ps
optimistic) and 273.9 ps after, and 562.1 ps latest at SS, 572.8 ps before
and 562.1 ps after.

The next table gives the input checks, flat and after, with the margins
before and after.

=========== ======== ======== ============= ======== ======== ============= ======== ======== ============= ======== ======== =============
group       SS setup          margin        SS hold           margin        FF setup          margin        FF hold           margin
            flat     view     before, after flat     view     before, after flat     view     before, after flat     view     before, after
=========== ======== ======== ============= ======== ======== ============= ======== ======== ============= ======== ======== =============
qz*         19.4     23.4     -23.9, 1.3    384.5    391.1    10.1, 5.5     -10.7    -9.4     -12.3, 0.1    264.4    269.9    6.8, 4.8
axis_*      13.3     13.3     0.0, 0.0      361.1    361.1    0.0, 0.0      32.4     32.4     0.0, 0.0      241.0    241.0    0.0, 0.0
me_*        -142.8   -138.4   7.3, 4.3      373.7    379.2    9.5, 5.0      -117.6   -116.4   7.2, 1.0      257.0    262.0    6.6, 4.8
reg_*       755.3    755.3    0.0, 0.0      36.1     36.1     0.0, 0.0      387.3    387.3    0.0, 0.0      37.4     37.4     0.0, 0.0
TAP         292.7    292.7    0.0, 0.0      63.9     63.9     0.0, 0.0      166.3    166.3    0.0, 0.0      41.3     41.3     0.0, 0.0
scan, reset 669.1    669.1    -18.3, 0.0    416.8    416.8    -18.4, -0.4   359.5    360.3    none, 0.0     256.0    256.0    -11.2, 0.0
=========== ======== ======== ============= ======== ======== ============= ======== ======== ============= ======== ======== =============

A setup figure is the period less the slack with the input at the clock
edge, and a hold figure is the hold slack with its sign turned, so a
negative setup means that the data may arrive after the edge. The first
comparison gave no FF setup figure for ``cfg_rst_n``, because it took one
path from each path group and the path to ``reg_ack`` hid the check. It
now takes four endpoints from each group.

3. Optimistic views and their causes
====================================

The first comparison, on the third build's routed top with the views of the
previous ``flow/views.tcl`` (written on that top with the partition's views
of the same script), gave VIEW COMPARE FAIL with seven optimistic rows on
the checks that the views serve. They had three causes.

* The partition's input checks were written at a 40 ps edge, one value a
  check. The top's wires bring much slower edges to the partition pins
  (152.9 ps at ``u_part2/qz_data[9]``, 120.3 ps at ``u_part3/core_rst_n``
  at SS), which slow the first cells behind the pin, so the partition's
  setup checks were too small there, and the top's views built on them
  too. ``qz2_data[9]`` was 23.9 ps optimistic at SS and 12.3 ps at FF,
  ``core_rst_n`` 18.3 ps at SS. Each input check is now measured at edges
  of 0, 40, 160 and 320 ps (the pins' limit) and written as a table of the
  pin's transition (``constrained_pin_transition``), at both levels, so
  that the level above reads the check at the edge that its own wire
  gives.
* The view's one combinational arc, ``cfg_rst_n`` to ``reg_ack`` (the
  register port's reset clears the acknowledge flop), was left as
  ``write_timing_model`` wrote it, latest and nominal, because only the
  clock-to-output tables were corrected. The FF view was 27.3 ps
  optimistic for hold. Combinational tables are now moved to the measured
  earliest (FF) or latest (SS, TT) delay from the input, like the
  clock-to-output tables.
* ``scan_en`` has checks at ``cfg_clk`` registers as well, which its own
  input delay on ``core_clk`` does not reach, so its ``cfg_clk`` hold kept
  the nominal value of the written model (the log's "2 tables kept as
  written"), 18.4 ps optimistic at SS and 11.2 ps at FF. A check that the
  first pass does not find is now measured in a second pass that launches
  the pin from the check's own clock, with the clocks made asynchronous for
  that pass. No table is kept as written at either level now.

The partition's comparison passes on the partition's views of the new
script (``view_compare.py`` at its default level):

.. code-block:: text

   SS     setup         qz_*                   129     201.4     201.4      0.0  serves      qz_valid@core_clk
   FF     early         qz_*                     1     217.7     217.7      0.0  serves      qz_ready@core_clk
   VIEW COMPARE PASS

Three rows of the top's comparison are still optimistic, by 0.2 to 1.4 ps,
and the run ends in VIEW COMPARE FAIL on them:

.. code-block:: text

   VIEW COMPARE MISS: FF early qz*: view 1.4 ps optimistic at qz3_ready@core_clk
   VIEW COMPARE MISS: FF early me_*: view 0.2 ps optimistic at me_out_data[2]@core_clk
   VIEW COMPARE MISS: SS hold scan, reset: view 0.4 ps optimistic at scan_en@core_clk

The ``qz3_ready`` row was traced at FF, in flat timing and in a session of
the top's netlist on the partition's FF view, under the comparison's
conditions (derated figures, ps):

============================================ ========= ===========
point                                        flat      top on view
============================================ ========= ===========
last top clock buffer, output                170.39    171.07
``u_part3/qz_ready``, arrival                384.64    385.40
``u_part3/qz_ready``, slew                   8.90      10.97
``output1375`` (BUFx2), delay                13.75     14.27
``qz3_ready``                                444.99    446.39
============================================ ========= ===========

Two small faults of the partition's view add up to the 1.4 ps. Its clock
pin carries the wire inside the partition as a lumped capacitance, where
flat timing sees that wire behind its resistance, so the top's last clock
buffer is 0.7 ps slower on the view. Its output transition tables are
still those of ``write_timing_model`` and give 10.97 ps at the pin, where
flat timing has 8.90 ps, so the top's output buffer is 0.5 ps slower. The
``me_*`` row is the same kind of path. Neither was mended. The SS row reads
the hold table of ``scan_en`` between its points at 0 and 40 ps, where a
straight line may fall short of the measured curve. This was not traced.

4. Closing build
================

The closing build's routed top had not reached its views by 03:34 UTC (its
ECO was still running), so neither script was run on it for this record.
Its views will come from the ``flow/views.tcl`` of the build's own commit,
without the changes of section 3, so its comparison is expected to show
the optimistic rows of the first comparison.

5. Not checked
==============

* The TT views were not rewritten or compared. The partition's views of
  this record were written by an earlier state of the change, which
  launched every input from every clock before the first pass. Every
  partition check is found in the first pass, where the input delays
  cancel, but the partition's views were not written again with the final
  script.
* Writing the views now takes about 7 minutes a corner for the partition
  and 15 to 19 minutes for the top, against about 3 and 4, because every
  check is timed at four edges.
* A check table follows the data pin's transition only. The clock pin's
  edge is still taken as 0 ps for early and 40 ps for late paths.
* The integration notes say that the port budgets count from the clock
  pin. The block's constraints count them from a reference register's
  clock, which is what the ideal clocks of the read-back reproduce. The
  notes also give ``scan_en`` and ``scan_out`` 40% of the period, which
  holds at the shift period only, and list a budget for ``test_mode``,
  which the views leave untimed.
* ``VDD`` and ``VSS`` appear in the Liberty views as plain input pins, as
  ``write_timing_model`` writes them.
* The third build's top was routed on the partition's older views. Some
  partition pins there see edges far above the 320 ps limit that the new
  views carry (1262 ps at ``u_part3/ctx_wr_data[25]`` at SS), beyond the
  span of the check tables. Only a top built on the new views is repaired
  against that limit.
