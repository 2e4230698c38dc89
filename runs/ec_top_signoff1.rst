.. ============================================================================
.. ec_top_signoff1.rst  First whole sign-off run of the top and what followed
.. ============================================================================

==========================================
Top level, first whole sign-off run
==========================================

1. The run
==========

``signoff run signoff/ec_top.toml -j 7`` (signoff 1.6d) on the routed top of
pass 6 (the flow of commit 3399569, synthesis with Yosys's state machine
re-encoding) with the views of the second routed partition and the
sign-off configuration of commit 48c1588. It took 75 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL ec_top (not signed off): 20 passed; failed: ir, drc, record;
   open: equiv, rtl, slack, clocks, electrical, levels; not applicable:
   frozen, antenna, rebuilt, goals, faults

Passed: lock, size, structure, design, bench, coverage, gatesim, placement,
grid, mutants, crossings, LVS, power (186.96 mW, each partition with the
40.78 mW of its own run), parasitics, corners, macros, constrained,
exceptions, sdc and routing. The misses, with the tool's own lines:

.. code-block:: text

   FAIL  drc   rule/V6.S.1-2-3: 43212 of 'Min. spacing between V6 : 45nm'
               at (414.49, 77.22) in ec_top ... stock blocks have none
   FAIL  ir    drop/VDD: 4.0644 % (at most 1.8), 28.5 mV at u_part3 (650.1, 155.169)
               drop/VSS: 3.5651 % (at most 1.8), 25 mV at u_part2 (465.78, 154.785)
   OPEN  slack output_setup/func/SS: -0.076384 ns, u_part3/scan_out[1] to scan_out[1]
               hold/func/FF: -0.015233 ns, axis_tready to axis_tdata[33]$_DFFE_PP_/D
   OPEN  clocks port_skew/func/SS/core_clk: 0.091705 ns (at most 0.0588),
               axis_tdata[120]$_DFFE_PP_/CLK at 0.6024, mean 0.5107
   OPEN  electrical slew/func/SS: 6 pins over; worst _23658_/A2 0.3845 ns (at most 0.32)
   OPEN  equiv macros: 8 of 2469 macro inputs differ ... u_part0/scan_in[0] ...
   OPEN  rtl   registers: 166 of 3120 registers' next states differ from the RTL
   OPEN  levels ec_part: build/signoff/ec_part/report.json says OPEN
   ERROR record runs/signoff.csv has no row for ec_top

Shift mode also missed hold by up to 254 ps at 270 endpoints (the earlier
``--only`` runs of the same build): cfg_clk data into the init table's
core_clk SRAM and into the functional D pins of the cfg_clk to core_clk
synchronizers, which shift times as one clock.

2. Diagnosis and fixes
======================

Each fix below is in the flow after this run; the figures after are those of
the development top (the same partition views, the new top flow) and, where
named, of the next whole run.

* **DRC, V6 spacing.** The DEF's via ``via6_7_544_36_1_8_66_66`` (cut
  spacing 34 nm, 8 cuts) is pdngen's stack from the rails to the M7 straps,
  which had no cut pitch. That connection now takes the 78 nm cut pitch of
  the M6-M7 macro grids (``via6_7_544_36_1_7_78_78`` in the new grid).
* **IR drop.** The drop is worst at the partitions' pins; see
  ``ec_top_ir.rst`` for the trials. M8 and M9 now have 2.0 um straps at
  6.4 um and M7 a 5.4 um pitch.
* **scan_out setup.** The chip's scan outputs lay at the centre of the
  south edge, about 200 ps of wire from ``u_part3``'s falling-edge lockup
  latches. They now lie under ``u_part3``'s scan outputs: the development
  top met setup at SS with +32.4 ps after the ECO (scan_out no longer among
  the worst paths).
* **Port skew and FF hold at the AXI4-Stream registers.** The top's three
  SRAM clock pins hung on the nearest register leaf, whose other registers
  (``axis_tdata``, the MBIST read registers) were then clocked at about
  600 ps against a 511 ps mean. The SRAMs now get leaf buffers of their own
  from the nearest leaf's trunk, as in the partition. The late clock also
  made the input paths from ``axis_tready`` miss hold.
* **Slew.** Sign-off's extraction read slews up to 20% above the flow's on
  the top's long nets. A top ECO stage now repairs slew with a fifth of the
  limit kept free, and hold to 6 ps, in rounds on fresh extractions. On the
  development top:

  .. code-block:: text

     ECO round 1: setup 32.41 ps, hold 4.84 ps, 5 pins over their slew limit, worst slew slack -15.6% of the limit
     ECO round 2: setup 32.41 ps, hold 8.18 ps, 4 pins over their slew limit, worst slew slack -8.9% of the limit
     ECO round 3: setup 32.21 ps, hold 8.03 ps, 0 pins over their slew limit, worst slew slack 15.8% of the limit

  The second round was needed because the first round's new buffers were
  sized on estimated wires (four BUFx2 wire buffers drove 329 to 348 ps on
  their routed nets). The third round's repair changed nothing, and the
  stage now stops there instead of routing again.
* **Shift hold.** In shift, ``scan_en`` holds every scan flip-flop on its
  scan input, so the functional D inputs at the ends of the crossings
  capture nothing, and the scan test never reads what shift writes into the
  init table's SRAM. The SDC drops only the hold check from cfg_clk to
  those 270 pins in shift, with the reason beside it; the scan paths between
  the clocks, through lockup latches into scan inputs, keep theirs. With the
  exception, the routed top of this run had no shift hold miss at SS in an
  OpenSTA session with the sign-off run's parasitics.
* **rtl.** The RTL's registers that the check could not pair were all of a
  re-encoded state machine or fed by one: ``u_ctx_init.state`` had 6 bits
  in the netlist and 3 in the RTL, and ``issue_count`` and ``token_half``
  stood in both under the same names yet unpaired. Synthesis now keeps the
  RTL's encoding (``synth -nofsm``). The top synthesized that way passed
  ``signoff run --only rtl`` on its floorplan database (all 7 items; the
  check then asked for the pending row to be removed).
* **equiv.** Tried again with signoff 1.6d: ``[[inserted]] ports`` with
  ``u_part*/scan_in*`` stops the check (``matches no port of the final
  netlist``), so the tool row stays.
* **levels, record.** levels follows the partition's verdict. record needs
  a recorded run, which is made once the top is rebuilt.
