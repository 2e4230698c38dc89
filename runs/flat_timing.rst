.. ============================================================================
.. flat_timing.rst  Flat timing with joined parasitics
.. ============================================================================

======================================
Flat timing across partition pins
======================================

1. Cause
========

``make flat-timing`` times the top's final netlist with the partition's
final netlist in all four instances. It used to read the partition's SPEF
once for each instance (``read_spef -path``) and the top's SPEF after it.
OpenSTA keeps one parasitic network for each net of the flat netlist, under
the net's top name, so a net that crosses a partition pin kept only the
top's piece, which ends at the pin. A load behind the pin was reached with
no wire delay and no loss of slew, and a driver inside a partition was not
in the network at all and saw only pin capacitance. The annotation report
listed all 2,402 such nets as partly annotated (2,543 loads), and the
script counted those loads apart instead of failing on them.

The one hold miss of the third build shows both faults. At FF the BUFx2 that
drives ``ctx_qp[0]`` out of ``u_part0`` saw 0.58 fF and no wire, where the
net has 24.8 fF and 32.6 ps of wire to ``u_ctx_init.qp_q[0]``. The clock
net into ``u_part0`` lost the partition's 6.5 fF from ``core_clk`` to its
root buffer, so every register in the partitions was clocked about 9 ps
early at FF and 12.5 ps early at SS.

2. Fix
======

``tools/flat_timing.py`` now joins the two SPEFs into one SPEF of the whole
chip before any session. Partition names take their instance path, each
net that crosses a partition pin becomes one network under its top name,
and the pin becomes an internal node of it. Internal nodes of the other
pieces are renumbered onto that net, and coupling capacitors that name them
follow. Each session reads this file once, and once more for the nets of
the top's ports after the SDC has set their loads. The merge stops on any
line of either SPEF that it cannot read, and on a crossing net with more
or fewer than one driver or top piece.

The Tcl side no longer exempts any load. It counts unannotated drivers by
the loads of the whole flat net (``report_net``), since ``get_pins`` sees
one level only and took a partition's output buffer for an unloaded
driver. It also finds every net across a partition pin from the netlist,
looks up its drivers, and fails if any of them is listed as unannotated or
partly annotated. The worst setup and hold paths through a partition pin
are reported as well (``setup_crossing.rpt``, ``hold_crossing.rpt``).

The joined SPEF was checked on the path above, where the report shows the
top's wire:

.. code-block:: text

   joined at partition pins: 2402 crossing nets, 5730 pieces, 3328 junctions, 0 pins wired on the top side only

   before, FF
     1    0.58    4.59   10.71  352.73 v u_part0/output560/Y (BUFx2_ASAP7_75t_L)
                  4.59    0.00  352.73 v u_ctx_init.qp_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 -9.58   slack (VIOLATED)
   after, FF
     1   24.81   65.12   22.43  373.77 v u_part0/output560/Y (BUFx2_ASAP7_75t_L)
                120.33   32.63  406.40 v u_ctx_init.qp_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 49.03   slack (MET)

The endpoint now meets hold by +49.0 ps at FF and +76.8 ps at SS, against
+52.9 ps in a session of the top alone on the partition's FF view.

3. Results
==========

Both scripts were run in every mode at SS and FF on the third build's final
netlists and SPEFs, with ``tools/flat_timing.py --out DIR``, which is what
``make flat-timing`` runs. The figures before come from the previous
script, to which the same report of paths through partition pins was added
for this comparison. A session took 3 to 4 minutes with 4 threads and about
3.5 GB, and the merge about a minute. The following table gives the worst
slack in ps, over all endpoints and over paths through a partition pin.

======== ====== ========== ========== ========= ========= ============ ============ =========== ===========
mode     corner setup      setup      hold      hold      setup across setup across hold across hold across
                before     after      before    after     before       after        before      after
======== ====== ========== ========== ========= ========= ============ ============ =========== ===========
func     SS     +3.90      -8.87      -4.65     +32.85    +69.97       +22.52       -4.65       +76.83
func     FF     +183.45    +173.24    -9.58     +8.80     +210.22      +207.42      -9.58       +30.37
shift    SS     +786.88    +712.42    -4.65     +32.85    +786.88      +712.42      -4.65       +76.83
shift    FF     +857.42    +854.62    -9.58     +8.80     +857.42      +854.62      -9.58       +30.37
capture  SS     +3.90      -54.49     -4.65     +32.85    +16.44       -54.49       -4.65       +76.83
capture  FF     +183.45    +173.24    -9.58     +8.80     +210.22      +207.42      -9.58       +30.37
mbist    SS     +3.90      -8.87      -4.65     +32.85    +69.97       +22.52       -4.65       +76.83
mbist    FF     +183.45    +173.24    -9.58     +8.80     +210.22      +207.42      -9.58       +30.37
======== ====== ========== ========== ========= ========= ============ ============ =========== ===========

The annotation counts are the same in every mode and corner, as shown in the
next table.

================================================ ============ ===========
count                                            before       after
================================================ ============ ===========
loaded drivers without parasitics                0            0
drivers with loads missing from their network    2,402        0
loads missing                                    2,543        0
nets across partition pins                       not counted  2,402
nets across partition pins not annotated in full not counted  0
drivers without loads                            2,562        2,562
================================================ ============ ===========

The drivers without loads are the clock trees' dummy loads and two unused
register port inputs (``reg_addr[0]``, ``reg_addr[1]``).

Hold is now met everywhere. The worst hold at FF (+8.80 ps at
``u_part1/u_ctx_store.u_sram.u_macro/wdata_in[60]``) lies inside a
partition and is unchanged. The script fails on two real setup misses at
SS, which the lost wire had hidden:

* ``core_rst_n`` to ``u_part3/rst_common`` in capture mode, -54.49 ps, and
  to ``u_part0/rst_common``, -35.91 ps. The capture TNS of -111.0 ps
  includes the three ``axis_tkeep`` endpoints below. The top's 25 fF net
  from ``rebuffer2243`` into ``u_part3`` now has 39.2 ps of wire, and its
  120 ps slew slows the first hold buffer behind the pin from 30.9 to
  59.0 ps:

  .. code-block:: text

     before
        1   25.38   15.54   28.11 1352.89 v rebuffer2243/Y (BUFx12f_ASAP7_75t_SL)
                    15.54    0.00 1352.89 v u_part3/hold13044/A (BUFx2_ASAP7_75t_R)
        1    0.84   11.81   30.85 1383.75 v u_part3/hold13044/Y (BUFx2_ASAP7_75t_R)
                                    16.44   slack (MET)
     after
        1   26.24   15.54   28.15 1366.14 v rebuffer2243/Y (BUFx12f_ASAP7_75t_SL)
                   120.48   39.17 1405.30 v u_part3/hold13044/A (BUFx2_ASAP7_75t_R)
        1    0.84   16.91   59.04 1464.34 v u_part3/hold13044/Y (BUFx2_ASAP7_75t_R)
                                   -54.49   slack (VIOLATED)

* ``axis_tready`` to ``axis_tkeep[6]``, ``[12]`` and ``[5]`` in func, capture
  and mbist mode, -8.87 ps at worst (TNS -20.6 ps). The path lies wholly in the top and is unchanged, but its
  input delay counts from the clock arrival at the register that the SDC's
  ``at_mean_arrival`` picks, and that register is in a partition. With the
  partition's clock wire included, the reference moved from 582.69 to
  595.46 ps.

4. Bad inputs
=============

The script was seen to fail on two bad inputs. With a copy of the top's SPEF
from which the net ``ctx_qp[0]`` (``*D_NET *14601``) was removed, it ran
func at FF and reported the net:

.. code-block:: text

   joined at partition pins: 2401 crossing nets, 5728 pieces, 3327 junctions, 0 pins wired on the top side only
   FLAT NOTE: no parasitics on the net of u_part0/output560/Y
   FLAT NOTE: no parasitics on ctx_qp[0], which crosses a partition pin
   FAIL func ff: hold WNS -0.26 ps
   FAIL func ff: 1 loaded drivers without parasitics
   FAIL func ff: 1 nets across partition pins without parasitics
   FLAT TIMING FAIL

Before ``report_net`` counted the loads, the same input failed only on the
second count, because the partition's output buffer was taken for an
unloaded driver.

With a copy of the top's SPEF in which one name map line was made
unreadable, it stopped before any session:

.. code-block:: text

   FAIL parasitics: .../ec_top_unread_line.spef, line 2000000: unread name map line: ?? *1999986 FILLER_328_10690
   FLAT TIMING FAIL

5. Not checked
==============

Coupling capacitance is grounded at its full value, as OpenSTA does by
default, so no crosstalk delay is included. One SPEF, extracted once, is
used at both corners, as in the flow. The partition's SRAMs keep their
typical view with 10% derating. The two setup misses above were not
compared with the top's own sign-off, which reads the partition's timing
views instead of its netlist, and the shift of the input delays' reference
register with the clock wire into the partitions was not studied further.
The joined SPEF itself was not read by any tool other than OpenSTA.

6. Closing run
==============

On the closing run of commit 79edbf6, whose top ECO balances the clock tree
on the extraction (``ec_top_balance.rst``), ``make flat-timing`` passed in
all four modes at SS and FF: worst setup +22.88 ps at SS, worst hold
+6.10 ps at FF, and no unannotated or partly annotated net
(``closing5/flat_timing_summary.txt``). The two setup misses of section 3
are gone, since the reference register of the port budgets now sits with
the partitions' flops.
