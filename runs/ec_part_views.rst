.. ============================================================================
.. ec_part_views.rst  Partition timing views against its netlist timing
.. ============================================================================

==============================================
Partition timing views against its netlist
==============================================

1. Failure
==========

On the third build, the partition's FF view gave ``core_clk`` to
``ctx_qp[0]`` 192 ps, where flat timing of the chip read 161 ps (Third build
of both levels, whole sign-off runs, section 3). The top's own hold at a
partition output was therefore optimistic, and so was every view written on
the top. The flat figure is not like for like, because the flat script has
no top wire at partition pins and the two figures come from different
sessions, so the views were held against the partition's own netlist in one
set of conditions instead (section 5).

2. Cause
========

The views were written by OpenSTA's ``write_timing_model``, one corner a
session, from the partition SDC without ``set_driving_cell``. Sessions on the
routed partition alone showed four faults of that model.

* It writes one table an arc, from the latest path. The FF view, which the
  top's hold check at the fast corner reads, had the latest clock-to-output,
  14 to 36 ps (nominal) after the earliest at FF.
* It ignores ``set_timing_derate``. A model written with the partition's
  derates was identical to one written without them. Its arcs were thus
  nominal, and the top's 5% was applied to them once, not twice. Its input
  checks were nominal too, but the top does not derate the checks of a
  view, so they missed the partition's own derate. For ``qz_valid`` at FF:

  .. code-block:: text

     hold written by write_timing_model    64.38 ps (rise 61.00)
     hold, partition timing with derates   75.42 ps (to u_syn_in.spare_data[77])

* It places the measured arrival at the output's inner wire load, while
  OpenSTA at the top reads the table at the outside load plus that wire,
  which the view gives as the pin's capacitance. For ``ctx_req`` at FF
  (4.37 fF of wire, 5 fF outside) the table gave 246.0 ps at the load that
  the top sees, for 240.5 ps measured (latest, nominal).
* With the driving cell gone, every input, the clock included, had a
  sharp edge, so the clock-to-output and the input checks were both a few
  picoseconds early.

The SRAMs' 10% derate was missing from the model as well. No partition
output is launched from an SRAM, so it changed no figure here. The SPEF that
the views read is the flow's single extraction with the kit's only rule set,
the same at every corner.

3. Fix
======

``flow/views.tcl`` still writes the model, one corner a session, and then
corrects it from timing of the same session:

* The model SDC also leaves out ``set_clock_uncertainty``, since the level
  above applies its own to every check.
* Inputs, the clock included, have edges of 0 ps on early paths and 40 ps
  on late ones.
* Every input check is replaced by the worst measured check of that pin,
  edge and clock edge, with the partition's derates: the data path from the
  pin, less the clock latency to the register, plus the register's setup or
  hold time.
* Every clock-to-output table is moved so that it gives the measured
  arrival at the load that the top reads it at. Arrivals are taken without
  the partition's 5% (the top applies its own) and with the SRAMs' derate
  as its ratio to the top's. The FF view takes the earliest path, the SS and
  TT views the latest.
* Every input carries ``max_transition``, the tightest Liberty limit of the
  pins that it drives (320 ps, the kit's default at SS, TT and FF). Every
  output carries ``max_capacitance``, its driver's Liberty limit less the
  wire inside the partition (87.8 to 91.9 fF).

The insertion delays stay as written, nominal: at FF 117.1 ps earliest and
149.4 ps latest, against 111.2 and 157.5 ps with derates in the netlist. The
top's tree is balanced to the latest of them.

4. Checks at the top that each view serves
==========================================

A Liberty arc holds one table, so each view is exact for one side of the
clock-to-output and leaves the other side optimistic. The input checks are
exact in every view. The sizes below are at the outside load of 5 fF.

========== ====================================== ==========================================
view       exact for                              optimistic for
========== ====================================== ==========================================
SS         setup at SS, input setup and hold      hold at SS on outputs, 22 to 59 ps
FF         hold at FF, input setup and hold       setup at FF on outputs, 14 to 34 ps
TT         setup at TT, input setup and hold      hold at TT on outputs, 17 to 42 ps
========== ====================================== ==========================================

The largest miss is ``qz_ready``, whose earliest and latest paths differ
most. Hold at SS and setup at FF of the partition outputs are therefore not
covered by the top's own timing on these views. Only flat timing covers them.

5. Comparison
=============

``tools/view_compare.py`` (``make view-compare-part``) times the
partition's netlist with its SPEF, and a wrapper holding one instance of the
view, in the same conditions: clock propagated, 5 fF on every output, input
edges of 0 and 40 ps, uncertainty of 35 and 8 ps, the partition's derates on
the netlist and the top's on the view. Each figure is the worst over a group's pins. The margin is the view's
safe side, taken pin by pin, so a negative margin is an optimistic view.
"Before" are the third build's views, "after" the views of
``flow/views.tcl`` on the same routed partition. The after-run gave VIEW
COMPARE PASS, the before-run VIEW COMPARE FAIL with 46 misses, and all
after-margins are within 0.01 ps of zero. The TT view, compared alone,
passed too.

The table below gives the clock-to-output in ps, earliest at FF (hold) and
latest at SS (setup).

========== ========= ========= ======== ========= ========= ========= ======== =========
group      FF net    FF view   before   after     SS net    SS view   before   after
           earliest  before    margin   margin    latest    before    margin   margin
========== ========= ========= ======== ========= ========= ========= ======== =========
qz_*       217.7     243.0     -25.3    0.0       499.0     486.8     -12.2    0.0
me_*       205.5     212.3     -7.1     0.0       502.6     490.8     -12.6    0.0
bs_*       168.3     175.5     -7.6     0.0       431.9     420.0     -12.6    0.0
ctx_*      169.2     176.3     -7.8     0.0       448.9     435.1     -13.8    0.0
ctl_*      170.1     175.7     -7.1     0.0       412.3     400.5     -13.3    0.0
bist_*     198.6     206.0     -7.7     0.0       432.2     420.4     -12.3    0.0
scan_*     151.3     156.9     -5.8     0.0       343.8     330.6     -13.2    0.0
========== ========= ========= ======== ========= ========= ========= ======== =========

For ``ctx_qp[0]`` at FF, the netlist's earliest is 174.95 ps, the old view's
182.13 ps and the new view's 174.95 ps.

The next table gives the worst input setup and hold in ps, with the margins
of the view before and after.

================== ======== ======== ======= ======== ======== ======= ======== ======== ======= ======== ======== =======
group              SS setup before   after   SS hold  before   after   FF setup before   after   FF hold  before   after
================== ======== ======== ======= ======== ======== ======= ======== ======== ======= ======== ======== =======
qz_*               201.4    -36.4    0.0     140.2    -29.9    0.0     103.0    -22.9    0.0     105.0    -17.8    0.0
me_*               58.0     -32.5    0.0     157.5    -29.3    0.0     26.9     -20.4    0.0     108.3    -17.4    0.0
bs_*               258.2    -41.3    0.0     135.4    -27.1    0.0     143.9    -27.2    0.0     98.7     -16.2    0.0
ctx_*              196.5    -36.2    0.0     131.5    -29.0    0.0     108.7    -23.0    0.0     101.3    -17.3    0.0
ctl_*              23.5     -31.3    0.0     139.3    -28.4    0.0     16.6     -21.8    0.0     103.6    -16.9    0.0
bist_*             203.1    -37.0    0.0     138.6    -29.4    0.0     122.3    -24.1    0.0     101.2    -17.9    0.0
scan_*             449.2    -45.6    0.0     144.1    -30.2    0.0     278.5    -31.3    0.0     103.5    -17.6    0.0
test, reset        146.6    -36.6    0.0     110.8    -29.6    0.0     65.8     -23.8    0.0     88.4     -17.5    0.0
================== ======== ======== ======= ======== ======== ======= ======== ======== ======= ======== ======== =======

Part of each "before" margin comes from the 40 ps late edge of the
comparison, which the old views did not assume.

6. Not checked
==============

* The views are written in the flow's own mode (scan enable free,
  ``test_mode`` untimed). The sign-off modes were not compared one by one.
* Input edges slower than 40 ps make the input setup and the latest
  clock-to-output optimistic. The top's electrical check bounds them only
  at 320 ps.
* Outside loads other than 5 fF follow the driver's table, but the wire
  inside the partition gives a little more delay with a heavier load, so
  the latest clock-to-output is slightly early there. This was not
  measured.
* The top's views, written by the same script, and the top's flow and
  sign-off on the new views were not compared. On the top, checks
  against a clock that a pin's input delay does not reach keep the nominal
  value, and the log counts them (2 at FF, ``scan_en`` to ``cfg_clk``).
* The netlist side reads the flow's SPEF, not sign-off's own extraction.
