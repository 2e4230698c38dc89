.. ============================================================================
.. mbist_length.rst  Exact MBIST run length on the RTL and netlists
.. ============================================================================

=================
MBIST run length
=================

1. Check
========

The testbench measures an MBIST run by polling STATUS[9] over the register
port and accepts 5,130 cycles within 3%, so a run one or several cycles long
or short passed it (Design review record, row A1). The run length is now
defined in the specification, section 12, as the ``core_clk`` cycles for
which the sequencer's ``running`` flag is high, and derived there as 5,127
cycles for any select with a partition SRAM.

The testbench and its cases are locked, so the check sits beside them.
``tests/mbist/mbist_run_watch.sv`` samples ``bist_start``, ``bist_done`` and
``bist_sel`` of the four partitions on the falling edge of ``core_clk`` and
prints the length of each partition's run, with the cycle at which its
``bist_done`` rose. The sequencer sets ``bist_start`` on the launch edge and
clears it on the edge that sets done, so the length is counted on the ports
of the hardened partition, which every netlist keeps because they are its
pins.
``tools/mbist_chip.sh`` compiles the watcher with the other bench files and
holds every partition run of a select of all 23 SRAMs to the figure of
``tests/mbist/run_length.txt``. The select is the one that the TAP observer
last saw written to MBIST_CTRL before the run started. The check fails on a
missing or unparsed figure, on a run of another length, on a run that ends
without ``bist_done``, on an unknown start or done level after reset, on a
run still open at the end of the simulation, and when no run of all 23
SRAMs is seen. ``--run-length`` (``make mbist-chip MBIST_RUN_LENGTH=N``)
replaces the figure. ``--rtl`` (``make mbist-rtl``) runs the same runs on the
RTL of ``designs/ec_top.json``, and ``--jobs`` limits the runs at once.

2. Runs
=======

The runs are listed below. Each used the three runs of the testbench's MBIST
tests (``pass``, ``stuck`` and ``stuck_top``), which make 4, 2 and 2 runs of
all 23 SRAMs, unless the row says otherwise. Times are wall times, with one
thread a run.

=================================================== ========= ====================== ========================
run                                                 expected  partition runs of all  result, time
                                                              23 SRAMs
=================================================== ========= ====================== ========================
``make mbist-rtl``                                  5,127     24 at 5,127            MBIST PASS, 55 s
``make mbist-rtl MBIST_RUN_LENGTH=5126``            5,126     24 at 5,127            MBIST FAIL, 53 s
``tools/mbist_chip.sh --jobs 2`` on both levels'    5,127     24 at 5,127            MBIST PASS, 1,858 s
``1_synth.v``
the same with ``--run-length 5126``, ``stuck_top``  5,126     4 at 5,127             MBIST FAIL, 513 s
only
RTL of release 1.0 (commit 938051a), ``--rtl``      5,127     24 at 5,127            MBIST PASS, 93 s
``--jobs 1``
RTL with one more drain stage in ``mbist_march``,   5,127     4 at 5,128             MBIST FAIL, 13 s
``stuck_top`` only
=================================================== ========= ====================== ========================

The synthesized netlists were built by ``make synth-part synth-top`` from
the RTL of the freeze, unchanged (47,546 and 14,311 cells, as at the
freeze), and were run with the cell models, the power-up sweep and the SRAM
models of the chip MBIST simulation. The passing run used the script of
commit 344f674, whose only later change gathers its input checks into one
list. The RTL and the netlists give the same lines at every partition, and
each partition raises ``bist_done`` 5,126 cycles after its start, one edge
before the sequencer sets done, as the specification's table of a run gives:

.. code-block:: text

   MBIST_RUN part 0 cycle 1529 start select 1f
   MBIST_RUN part 0 cycle 6656 end length 5127 done 5126
   run pass: 16 partition runs of all 23 SRAMs took 5127 cycles, expected 5127
   run stuck: 4 partition runs of all 23 SRAMs took 5127 cycles, expected 5127
   run stuck_top: 4 partition runs of all 23 SRAMs took 5127 cycles, expected 5127
   MBIST PASS

With the wrong figure every run failed on its length alone, and the
testbench passed. The netlists' ``stuck_top`` run gave:

.. code-block:: text

   run stuck_top: u_part0 run from cycle 1529 took 5127 cycles, expected 5126
   run stuck_top: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 100000: bit 20 init table
   run stuck_top: 4 partition runs of all 23 SRAMs took 5127 cycles, expected 5126
   run stuck_top: 2 MBIST_STATUS reads, 15166 core cycles, FAIL

The release 1.0 row ran this script and watcher in an export of commit
938051a. Its partition wrappers still registered the read word and compared
it one edge later, and it gives the same 5,127 cycles, so moving the compare
before the register left the run length unchanged. The last row ran a copy
of the RTL, not committed, in which ``mbist_march`` stays busy one edge
longer. Its testbench run passed, and the check failed on 5,128 cycles. The
selects of the top's SRAMs alone (5,124 cycles) and of none (3 cycles) were
run only in a simulation of ``mbist_seq`` with four ``mbist_engine``
instances outside the repository, which gave both figures.

3. Not checked
==============

* The chip's final netlists. Release 1.1 is not routed, so ``make
  mbist-chip`` has not run on its ``6_final.v``. The watcher reads only
  partition ports, which the flow keeps.
* The sequencer's own ``running`` and ``done`` registers. The watcher sees
  ``bist_start``, which the RTL sets and clears on the same edges, while in
  the netlists they are separate flip-flops that only the equivalence check
  holds together. The TAP observer checks done in MBIST_STATUS, which lags
  by the TCK synchronizers.
* Runs of other selects against their figures. They are printed, and only
  runs of all 23 SRAMs are held.
