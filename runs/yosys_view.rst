.. ============================================================================
.. yosys_view.rst  RTL as Yosys reads it against Verilator
.. ============================================================================

=========================================
RTL as Yosys reads it, simulated
=========================================

1. Failure
==========

The first mutant run stopped at its baseline: with no mutant on, the coding
runs failed on the RTL as Yosys reads it, while they passed on the RTL itself.

.. code-block:: text

   error run: with no mutant on, run test=workload of ec_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL cycle 24036: init table word 0 lane 1 read 0x00000000,
   expected 0xf03ff82b

2. Cause
========

Yosys writes a write through a variable part select (``word[32*lane +: 32] <=
data``) as an indexed select with a negative base, and Verilator reads such a
select as zero instead of shifting. A three-line test showed it:

.. code-block:: text

   a[$signed(o) +: 256] with a = 32'hdeadbeef, o = 0, -32, -64
   Icarus:    ...deadbeef, ...deadbeefxxxxxxxx, ...deadbeefxxxxxxxxxxxxxxxx
   Verilator: ...deadbeef, ...deadbeef,         ...deadbeef

A gate-level netlist does not have the problem, but the mutant check simulates
the Yosys view, so the RTL must not depend on it.

3. Fix
======

Every write through a variable part select was rewritten as one write for
each slot, selected by comparison: the init-table staging word in
``reg_port``, the zero counts and the lane expansion in ``merger``, the packed
levels in ``blk_scan``, the significance map in ``coef_buf`` and the record
packing in ``se_sched``. A scan of the Yosys view for selects with a negated
base then found none, and the baseline passed.
