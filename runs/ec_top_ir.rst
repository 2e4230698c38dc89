.. ============================================================================
.. ec_top_ir.rst  Top power grid against static IR drop
.. ============================================================================

================================
Top level, static IR drop trials
================================

The first whole sign-off run of the top (``ec_top_signoff1.rst``) read
4.06% of drop on VDD (28.5 mV at ``u_part3``) and 3.57% on VSS against the
top's 1.8%. Its solver's log:

.. code-block:: text

   Total power      : 1.87e-01 W
   Worstcase IR drop: 2.84e-02 V
   Percentage drop  : 4.06 %
   Maximum current  : 8.35e-03 A

The worst nodes of the run's voltage file were the four partitions' (20.4
to 28.5 mV); the worst top cell read 15.1 mV. In the sign-off run the top's
own cells draw about 24 mW of the 187 mW, and each partition 40.78 mW.

1. Trials
=========

The trials ran OpenROAD's ``analyze_power_grid`` by hand on the top's
``3_pdn.odb`` (grid, partitions and SRAMs, no standard cells), with the
layer and via resistances that the sign-off run's script set, 40.78 mW on
each partition, the SRAMs at the specification's figures, and the feed
points that ``make power-sources-top`` writes for each grid. The script was
a one-off and is not in the repository; these figures are estimates to
choose a grid, and the sign-off run on the rebuilt top is the measure.

================================================================== ======== =================
grid                                                               VDD drop feed points (VDD)
================================================================== ======== =================
as in the run: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 12.8 um 4.06%    184
M8 and M9 1.6 um at 6.4 um                                         2.43%    384
M8 and M9 2.0 um at 6.4 um                                         2.18%    384
M8 and M9 2.0 um at 6.4 um, M7 0.544 um at 5.4 um                  1.56%    384
================================================================== ======== =================

Every trial grid has the 78 nm V6 cut pitch of the DRC fix. The first row
equals the sign-off run's figure, so the top's cells did not move the worst
node. 2.0 um is the widest strap that the technology allows
on M8 and M9 (pdngen stops a 2.4 um strap with ``PDN-0107``), and their
spacing of 1.2 um keeps to the wide-metal spacing of 1.0 um. Halving the M7
pitch doubled the V6 arrays onto each partition's M6 pins (651 on
``u_part3``'s VDD pins).

2. Decision
===========

The grid of the last row is in the flow (``flow/settings.mk``). M7 power
then takes a fifth of the layer's tracks, where the top's signals had used
4.6% of all routing resources at global route.

3. Release 1.1 grid
===================

Release 1.1 places the same partition power in a top of 162,857 um2, 6.5%
less than release 1.0's. ``make ir-estimate-top`` (``tools/ir_estimate_top.tcl``)
now repeats the trials of section 1 from the repository: it writes the feed
points of the database's own outline with ``flow/bumps_top.tcl``, gives
each partition 41.40 mW (release 1.0's partition sign-off) and each SRAM the
specification's figure, and solves VDD and VSS with OpenROAD's
``analyze_power_grid`` on ``3_pdn.odb``. The top's own cells are not placed
there. These figures are estimates; the sign-off run is the measure.

The estimate was first run on release 1.0's ``3_pdn.odb`` of its whole
sign-off build, to relate it to that build's sign-off figures.

=========================== ========= ========= ===================
grid                        VDD       VSS       sign-off, same grid
=========================== ========= ========= ===================
release 1.0, M7 at 5.4 um   1.522%    1.597%    1.64% and 1.78%
release 1.1, M7 at 5.4 um   1.565%    1.540%    not run
=========================== ========= ========= ===================

Sign-off read 1.08 and 1.12 times the estimate on release 1.0, which puts
release 1.1 on the same grid at about 1.69% and 1.72%, within 0.1 point of
the top's 1.8%. The worst nodes are the partitions' (8.4 to 11.0 mV); the
worst node elsewhere reads 3.4 to 5.0 mV. Three trials on release 1.1's
floorplan (placement abstract of the partition) changed one thing each.

================================================== ========= ========= ==================
trial                                              VDD       VSS       feed points (VDD)
================================================== ========= ========= ==================
M7 0.544 um at 5.4 um (release 1.0 grid)           1.565%    1.540%    384
M7 1.088 um at 5.4 um                              1.388%    1.337%    384
M7 0.544 um at 2.7 um                              1.152%    1.306%    384
M8 and M9 at 6.25 um, one eighth of the bump pitch 1.570%    1.363%    456
================================================== ========= ========= ==================

The M7 straps carry the current from the M8 straps down onto the
partitions' M6 pins. At 0.544 um every 5.4 um they read about 4 ohm a
square across the partitions, against about 1.1 for M8 and M9, so they
bind. Halving their pitch halves that and doubles the V6 and V7 arrays;
it read the lowest drop on both nets. Aligning M8 and M9 with the bump
pitch put three straps under more bumps and helped VSS only.

The flow now has M7 at 2.7 um (``flow/settings.mk``), and
``signoff/ec_top_bumps.toml`` was written again by ``flow/bumps_top.tcl``
from that grid on release 1.1's outline (15 x 5 bumps, 384 VDD and 364 VSS
points). With the ratios above the estimate puts sign-off at about 1.24%
(VDD) and 1.46% (VSS). M7 power now takes two fifths of the layer's tracks.

The partition's own grid was not changed. ``make place-power-part
PLACE_POWER_ARGS=--ir`` (``tools/place_power.py``) solves the placed partition on the
workload, fed over its M6 pins, without the clock tree: release 1.0 read
0.228% (VDD) and 0.238% (VSS), release 1.1 0.215% and 0.225%. The
partition's sign-off drop of release 1.0 (0.46% and 0.55%) was worst at an
SRAM clock buffer (``clkbuf_sram_3``), which the placed estimate does not
hold, so the sign-off run of release 1.1 is the only measure of it.
