.. ============================================================================
.. ec_part_signoff1.rst  First full sign-off run of the routed partition
.. ============================================================================

=====================================
First sign-off run, routed partition
=====================================

1. Run
======

``signoff run signoff/ec_part.toml -j 5`` was started on the routed, filled
partition and its GDS (runs/ec_part_route.rst). It stopped after 22 minutes,
before drc, ir, gatesim, rtl, mutants, clocks, sdc, constrained, exceptions,
goals, faults and record had reported, so it gives no verdict. The checks that
reported are listed below.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   FAIL  structure    5 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    4 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   FAIL  slack        83 of 90 items passed
   PASS  corners      17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed

2. Misses and what followed
===========================

* structure: the eight lockup latches at the chain ends were not listed.
  They are now allowed in the configuration with their reason.
* crossings: ``core_rst_n`` into the reset synchronizer had no entry. The
  configuration now lists it as a reset crossing in func and mbist, and as an
  input that the tester times in the test modes, which bypass the synchronizer.
* slack, output setup at SS in func, capture and mbist: -0.48 ps from
  ``scan_lockup_7/Q`` to ``scan_out[7]``, three endpoints. The lockup latch
  opens on the falling edge. The tester reads ``scan_out`` only in shift, so
  the other modes now allow it a fifth of the period outside.
* slack, hold at FF in every mode: -3.05 ps on four bits of the context
  store's write data. The register file's clock pin hangs late on its leaf,
  and hold repaired to a 10 ps margin lost 13 ps after extraction. This is
  left for the ECO stage, which does not exist yet, and stands in
  signoff/pending.

None of these fixes has been through a second full run.
