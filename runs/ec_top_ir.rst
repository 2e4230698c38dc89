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
