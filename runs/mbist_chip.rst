.. ============================================================================
.. mbist_chip.rst  MBIST through the TAP on the chip's final netlists
.. ============================================================================

=============================================
MBIST through the TAP on the final netlists
=============================================

1. Run
======

The third build's final netlists of the top and the partition were
assembled into one chip and run in Icarus 13.0 with the testbench's MBIST
runs. The kit's RVT combinational models, the zero-delay sequential models
of the scan shift bench and the project's SRAM models in ``models/`` stand
for the cells and macros, as in the chip scan shift simulation. Icarus was
chosen over Verilator because a fail bit that no reset or March write reaches
must read back as X. A TAP observer beside the testbench
(``tests/cases/mbist_chip/mbist_chip_watch.sv``) follows TMS, TDI and TDO and
prints every 24-bit MBIST_CTRL and MBIST_STATUS scan, so the script judges
the bits that the TAP shifted out.

.. code-block:: text

   tools/mbist_chip.sh --out build/mbist_chip \
     build/ec_part/6_final.v build/ec_top/6_final.v

The runs and their expected fail bits are listed in
``tests/cases/mbist_chip/runs.txt``. The first two are the testbench's own
MBIST runs. ``pass`` is ``+test=mbist``: a run of all 23 SRAMs with quantizer
beats held off and a TAP reset in mid-run, a queued start, and then the
``reset`` case coded on the same netlists. ``stuck`` is the testbench's
``mbist_fail`` run with read bits stuck at 1 in three partition SRAMs. The
third run, ``stuck_top``, puts one stuck bit in the init table, so that the
top netlist's compare also shows a fail. The script fails when the build or
a run cannot complete, when a run misses BENCH PASS, when a status bit reads
X, or when a read with done set differs from the expected bits within the
select of the last start. A later check, which the runs of this record did
not have, also fails a run of all 23 SRAMs that does not take exactly the
5,127 cycles of the specification, section 12, at every partition port (run
record *MBIST run length*).

The script ran the three runs side by side on one thread each and took 51
minutes, at about 17 ``core_clk`` cycles a second. The testbench was that of
commit ed5b908 with uncommitted additions to its coding and reset runs; its
MBIST tasks and TAP host were as committed. The script was changed after the
run to read the whole runs file before any run starts, and its ``stuck_top``
run was repeated alone with the same lines and MBIST PASS (15 minutes).

2. Results
==========

The script gave MBIST FAIL. March C- passed on all 23 SRAMs, and both stuck
runs reported exactly their SRAMs, but the ``pass`` run failed after its
MBIST part, in the coding of the ``reset`` case (section 3).

The fail bits read back through MBIST_STATUS after the first run of all 23
SRAMs are listed below, numbered as in the Vsetin-EC interface, section 9.
Cycles to done are ``core_clk`` cycles from the Update-DR of the MBIST_CTRL
write that set start to the Update-DR of the first MBIST_STATUS read with
done set, which includes the STATUS polling over the register port. Bench
cycles are the whole run's (the testbench's ``FIGURE cycles``).

=========== ========== ========== ======== ============ ======================
run         expected   read back  to done  bench cycles result
=========== ========== ========== ======== ============ ======================
pass        000000     000000     5,816    none         fail, X after MBIST
stuck       041200     041200     5,816    15,166       pass
stuck_top   100000     100000     5,816    15,166       pass
=========== ========== ========== ======== ============ ======================

The stuck run's fail bits 041200 are bits 9, 12 and 18: the context store
of ``u_part1``, the neighbour row of ``u_part2`` and the output FIFO of
``u_part3``. These are exactly the three macros that the models report as
faulty. The second run of each stuck test leaves the faulty SRAMs out of the
select and reads 000000. The ``pass`` run read 000000 with done set after
each of its three runs of all 23 SRAMs (cycles 7,341, 15,692 and 28,464),
and the testbench measured one run at 5,138 cycles and a run with a queued
start at 10,274 (two runs). The script's lines:

.. code-block:: text

   run pass: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 000000: none
   run pass: BENCH FAIL axis cycle 55274: a kept byte of tdata is unknown
   run pass: BENCH FAIL qz0 cycle 55428: qz_ready is unknown
   run pass: BENCH FAIL stopped after 10 errors
   run pass: no BENCH PASS
   run pass: 5 MBIST_STATUS reads, no core cycles, FAIL
   run stuck: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 041200: bit 9 u_part1 context store, bit 12 u_part2 neighbour row, bit 18 u_part3 output FIFO
   run stuck: 2 MBIST_STATUS reads, 15166 core cycles, pass
   run stuck_top: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 100000: bit 20 init table
   run stuck_top: 2 MBIST_STATUS reads, 15166 core cycles, pass
   MBIST FAIL: see the logs in build/mbist_chip

3. Unknown values in the coding after MBIST
===========================================

About 24,000 cycles after the last MBIST run, when the ``reset`` case was
coded, a kept byte of ``axis_tdata`` read X at cycle 55,274 and
``qz0_ready`` read X from cycle 55,428. The testbench stopped after ten
errors.

A second Icarus run of the same build, with a monitor of every partition
port and SRAM pin from cycle 31,200 on, gave the order below. At that cycle
the datapath registers that have no reset (``bs_data``, SRAM addresses and
write data) were already X while idle, which is expected. The table lists
the signals that went X after that, in order.

======== ================================================================
cycle    first X
======== ================================================================
55,237   write data of ``u_part2``'s output FIFO, some of bits 28 to 39
55,272   merger buffer 1 reads a word with X bytes, then buffer 0
55,422   ``u_part0`` context store read address (low bits)
55,425   ``u_part0`` SRAM enables, from the context read data
55,428   ``u_part0`` ``qz_ready`` and ``ctl_error``
55,434   ``u_part0`` ``bs_valid``, then ``bs_ready`` of every partition
======== ================================================================

The same chip netlists were then built by hand in Verilator 5.046 (options
of the scan shift bench, three threads), and the ``pass`` run passed from a
start of zeros, of ones and of random values (``+verilator+rand+reset+0``,
``1`` and ``2``), each with 56,822 cycles, as did both stuck runs. The X
values therefore come either from four-state pessimism of the gates in the
output path of ``u_part2`` and the context index of ``u_part0``, or from a
state that none of those three starts exposes. The cause was not found, and
the miss stands.

3.1 Cause
---------

A later run traced both first X values, cell by cell, in a dumped Icarus run
of the same netlists and in the RTL. Neither comes from MBIST, an SRAM model
or the design. The ``reset`` case is the run's first coding, and both come
from registers without a reset, which hold X from power-up and which the
RTL masks exactly.

* In ``u_part2`` the record FIFO entry ``u_se_sched.fifo[4][35]`` was never
  written. Lane 2 of VLC engine 2 copies it through its pipeline while its
  stage 4 is invalid, and the RTL then forces the length to 0. In the gates,
  ``_70362_`` (OAI21) takes ``s4_length[0]`` on A1 and its inverse on B,
  with A2 at 0, so its output is 1 for either value, but four-state
  evaluation gives X. The X reaches the output FIFO's write data at cycle
  55,237.
* In ``u_part0``, ``u_cabac_bin.position_next[0]`` is loaded through AO21
  ``_64132_`` as QN or not QN, which is 1 for either value, and stays X. It
  reaches the context store's read address and then ``qz_ready``.

The RTL in Icarus passes the same run, with both registers X until they are
loaded and every output known. Each cell model is exact on its own pins;
the pessimism is in the reconvergence of a flop's X with its own inverse,
which any four-state gate simulation shows.

3.2 Fix
-------

The sequential models of ``tests/scan/seq_cells.v`` now take
``+power_up=0``, ``1`` or ``2``: at ``+power_up_ns`` every flop that still
holds X is set to 0, 1 or a random value, as in silicon. The runs in
``tests/cases/mbist_chip/runs.txt`` use a random value at 600 ns (cycle 510),
after every reset and before the first MBIST start. Flops whose instance path
names ``bist`` and flops with an asynchronous reset are left alone, and so
are the SRAM arrays, so a fail bit that no reset or March write reaches still
reads back as X. Verilator, which starts from two-state values of its own,
does not compile the sweep. A first attempt that set every flop at time 0
did not serve: before the reset the random control state loaded the
coefficient buffer's X into ``map_data``, and ``position_next[0]`` turned X
again.

The sweep is a cost to the check: a flop outside the MBIST logic whose reset
is broken no longer shows as X here. The reset behaviour is held by the rtl
and equiv checks of sign-off and by ``tests/xprop/run.sh``.

3.3 Result
----------

``tools/mbist_chip.sh`` with the sweep on the closing run's final netlists
(commit 79edbf6 build, ``build/ec_part/6_final.v`` and
``build/ec_top/6_final.v``), three runs side by side, about 75 minutes beside
the top's sign-off:

.. code-block:: text

   run pass: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 000000: none
   run pass: 5 MBIST_STATUS reads, 56822 core cycles, pass
   run stuck: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 041200: bit 9 u_part1 context store, bit 12 u_part2 neighbour row, bit 18 u_part3 output FIFO
   run stuck: 2 MBIST_STATUS reads, 15166 core cycles, pass
   run stuck_top: all 23 SRAMs, start at cycle 1525, done read at cycle 7341 (5816 cycles), fail bits 100000: bit 20 init table
   run stuck_top: 2 MBIST_STATUS reads, 15166 core cycles, pass
   MBIST PASS

With the sweep, the first bad input of section 4 (the write enable of
merger buffer 1 tied low, on the third build's netlists) still failed, with
bit 22 read back as X in both runs of the ``stuck`` test and ``tdo is
unknown in shift bit 22``. The closing run's own ``make mbist-chip`` step
ran the script of its commit, without the sweep.

4. Failing inputs
=================

Two bad inputs were given to the script to see it fail. In the first, the
top netlist had the write enable of merger buffer 1 (``u_merger.u_sram1``)
tied low, which breaks that SRAM's BIST write path. The buffer is never
written, its reads stay X, and bit 22 read back as X in both runs of the
``stuck`` test. The testbench's TAP host reported the same bit.

.. code-block:: text

   run stuck: BENCH FAIL tap at 8573710: tdo is unknown in shift bit 22
   run stuck: MBIST_STATUS unknown at cycle 7341: WATCH status cycle 7341 done 1 fail X41200
   run stuck: MBIST_STATUS unknown at cycle 14484: WATCH status cycle 14484 done 1 fail X00000
   run stuck: 2 MBIST_STATUS reads, 15166 core cycles, FAIL
   MBIST FAIL: see the logs in build/bad/we_broken

In the second, the ``stuck_top`` run was given merger buffer 0 as its
expected SRAM while the stuck bit stayed in the init table. The testbench
takes its expectation from the fault path and passed, and the script failed
on the SRAM.

.. code-block:: text

   run stuck_top: cycle 7341 fail bits 100000 (bit 20 init table), expected 200000 (bit 21 merger buffer 0)
   run stuck_top: cycle 14484 fail bits 000000 (none), expected 200000 (bit 21 merger buffer 0)
   run stuck_top: 2 MBIST_STATUS reads, 15166 core cycles, FAIL
   MBIST FAIL: see the logs in build/bad/wrong_sram

5. Not checked
==============

* Timing. The simulation has no delays, so it shows the BIST logic and its
  wiring on the final netlists, not March C- at 850 MHz. The mbist mode of
  the sign-off runs holds the timing.
* Faults other than a read bit stuck at 1, which is the only fault that the
  SRAM models can inject. Stuck-at-0, coupling and address faults were not
  simulated.
* Fault detection in 19 of the 23 SRAMs. Only the four SRAMs of the stuck
  runs were shown to fail. The others, the merger buffers among them, were
  shown to pass.
* The kit's own sequential models, which the scan shift bench replaces with
  zero-delay models, and the SL and L cell models, which the kit does not
  ship (every cell is simulated as its R twin).
* The sweep with all zeros or all ones (``+power_up=0`` or ``1``), which
  was not run.
