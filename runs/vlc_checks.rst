.. ============================================================================
.. vlc_checks.rst  Lookup and reset checks of the partitioned VLC tables
.. ============================================================================

=====================================================
Lookup and reset checks of the partitioned VLC tables
=====================================================

1. Checks
=========

The table partitioning of the specification, section 2.2, moves the
coeff_token and run_before codes longer than 3 bits from the engines' local
tables to the shared total_zeros table, with its collision stall. Two checks
in CI cover it. Both simulate the three VLC engines and ``vlc_tables`` wired
as in ``ec_part`` (``tests/vlc/vlc_unit.sv``) in Icarus Verilog, and both
take the three VLC sources from the folder named by ``VLC_RTL`` (``rtl`` by
default), so that a changed copy can be run in their place.

The lookup check (``tests/test_vlc_lookup.py``, run by pytest in the CI step
``tests``) sends a table record for every table 0 to 31 and every symbol 0
to 127 through each of the three lanes, 12,288 lookups in 4,096 beats. For
each lookup it takes the lane's local result and shared request at the issue
edge, the shared result in stage 2 and the codeword pair at the output. The
pair must carry the model's whole-table code and length with nothing after
it, and a symbol absent from the model must be dropped with the error flag.
Each present entry must come from exactly the part that the specification
names (total_zeros tables shared, table 3 local, other codes local up to 3
bits), with a shared request exactly when it is shared, and an absent entry
from neither part. Absent symbols of the total_zeros tables request the
shared table, which costs only a stall, and are not held to the request
rule.

The reset bench (``tests/vlc/run_reset.sh``, CI step ``vlc_reset``) codes
6,000 beats drawn by ``tests/vlc/reset_cases.py`` from the model: table
records of shared and local entries, Exp-Golomb, CAVLC level and VC-1
run-level records, commands and partial beats, most records tagged with a
12-bit FLC value. The first 1,500 beats run back-to-back with the pipeline
always advancing, the next 1,500 with random back-pressure and gaps, and the
last 3,000 carry 150 core resets. Each reset is armed ahead of four beats
with two or three shared requests and lasts 1 to 4 cycles. The reset modes
are listed below.

=============== ============================================================
mode            reset edge
=============== ============================================================
wait            the first cycle in which a record waits for the shared table
second_wait     the second wait of a beat with three shared requests
frozen_wait     a waiting record with the pipeline held for 1 to 3 cycles
issue           the cycle in which the last waiting record is granted
result          one cycle later, with the shared result in stage 2
=============== ============================================================

The bench checks every pair against the model in record order and lane,
idle lanes at length 0 and data 0 (``bit_cat`` joins the lanes unmasked),
commands in order, and the stall of every beat against one cycle for each
shared request after its first. After each reset it requires no stale pair,
command or stall: in the first cycle after the reset ``rec_ready`` follows
``advance``, no pair or command is out and ``busy`` is low, and a beat
offered in that cycle is taken and coded as the model says. Any unknown
output after the power-up reset fails the run, as do a reset that finds no
waiting record, a time-out and a missing PASS line.

2. Results
==========

Both checks were run on the RTL of commit 588653d, unchanged since, and
both pass with the figures below.

===================================================== ============================================ =========
run                                                   result                                       wall time
===================================================== ============================================ =========
``python3 -m pytest -q tests/test_vlc_lookup.py``     65 passed; 12,288 lookups, 448 present       1.7 to
                                                      entries (343 shared, 105 local) and 3,648    3.1 s
                                                      absent ones in each lane
``tests/vlc/run_reset.sh build/vlc_reset``            VLC RESET PASS; 14,183 records compared in   2.9 to
                                                      6,795 slots, 150 resets (30 a mode), 169     4.1 s
                                                      waiting records cleared, 1,479 records lost
                                                      in the pipeline and 150 beats dropped at
                                                      resets, 10,253 cycles
``python3 -m pytest -q tests``                        185 passed                                   4.2 to
                                                                                                   5.7 s
===================================================== ============================================ =========

The reset bench reports the following.

.. code-block:: text

   beats: 6000 offered, 5850 accepted, 150 dropped at resets
   records: 14183 compared with the model in 6795 slots, 1479 lost in the pipeline at resets
   back-to-back: 1500 beats in 1796 cycles, expected 1796 with 296 stall cycles
   resets: 150 (wait 30, second_wait 30, frozen_wait 30, issue 30, result 30), 169 waiting records cleared
   cycles: 10253
   VLC RESET PASS

The wall times are those of a shared machine under load. The two checks
add less than 10 s to CI.

3. Runs on faulty copies
========================

Each check was run on copies in ``build/negative`` with one fault each. The
copies are made from ``rtl/`` as follows.

.. code-block:: bash

   n=build/negative/moved_entry; mkdir -p $n; cp rtl/vlc_tables.sv rtl/vlc_engine.sv $n/
   sed -e "/7'd10 : h264_table_0_local = /d" \
       -e "/7'd9  : h264_table_0_shared = /a\      7'd10 : h264_table_0_shared = {5'd3, 16'b001};" \
       rtl/vlc_table_data.sv > $n/vlc_table_data.sv

   n=build/negative/threshold_2; mkdir -p $n; cp rtl/vlc_tables.sv rtl/vlc_engine.sv $n/
   python3 -c "import sys; sys.path.insert(0, 'tools'); import gen_vlc_tables as g; \
   g.SHORT_CODE_BITS = 2; print(g.render_sv(g.parse(g.SOURCE)), end='')" > $n/vlc_table_data.sv

   n=build/negative/request_kept; mkdir -p $n; cp rtl/vlc_table_data.sv rtl/vlc_engine.sv $n/
   perl -0pe "s/if \(rst\) begin\n      shared_request <= '0;\n    end else if/if/" \
     rtl/vlc_tables.sv > $n/vlc_tables.sv

   n=build/negative/waiting_record_kept; mkdir -p $n; cp rtl/vlc_table_data.sv rtl/vlc_tables.sv $n/
   perl -0pe 's/if \(rst\) begin\n      s1_valid/if (rst && issue) begin\n      s1_valid/' \
     rtl/vlc_engine.sv > $n/vlc_engine.sv

   n=build/negative/first_record_lost; mkdir -p $n; cp rtl/vlc_table_data.sv rtl/vlc_tables.sv $n/
   perl -0pe 's/(  always_ff \@\(posedge clk\) begin\n    if \()rst(\) begin\n      s1_valid)/  logic rst_late;\n\n  always_ff \@(posedge clk) begin\n    rst_late <= rst;\n  end\n\n$1rst || rst_late$2/' \
     rtl/vlc_engine.sv > $n/vlc_engine.sv

Each copy is then run by the check named below, with NAME the copy's name.

.. code-block:: bash

   VLC_RTL=build/negative/NAME python3 -m pytest -q tests/test_vlc_lookup.py
   VLC_RTL=build/negative/NAME tests/vlc/run_reset.sh build/negative/NAME/reset

The faults and results are listed below.

=================== ================================================== ========================================
copy                fault                                              result
=================== ================================================== ========================================
moved_entry         table 0 symbol 10 (``001``) moved from the local   lookup: 2 failed, 63 passed
                    to the shared part, request decode unchanged
threshold_2         package generated with a 2 bit threshold, so the   lookup: 7 failed, 58 passed
                    3 bit codes are shared
request_kept        the waiting requests of ``vlc_tables`` are not     reset bench: FAIL, 121 faults
                    cleared by reset
waiting_record_kept a waiting record's stage 1 of ``vlc_engine`` is    reset bench: FAIL, stopped at 1,008
                    not cleared by reset                               faults
first_record_lost   stage 1 is held in reset one cycle longer, so the  reset bench: FAIL, stopped at 1,016
                    record taken in the first cycle after reset is     faults
                    lost
=================== ================================================== ========================================

The first failing lines of each run read as follows.

.. code-block:: text

   moved_entry, test_lookup_codes[0] and test_lookup_split[0]
   lane 0 symbol 10: code none error 1, model 001 error 0
   lane 0 symbol 10: request 0, local none, shared none; specification: request 0, local 001, shared none

   threshold_2, test_lookup_split[0], [1], [4], [27] to [30]
   lane 0 symbol 10: request 1, local none, shared 001; specification: request 0, local 001, shared none

   request_kept
   FAULT cycle 4956: first cycle after reset: rec_ready 0 pair_valid 000 cmd 0 busy 0
   FAULT cycle 4956: stall with no beat in stage 1
   VLC RESET FAIL: 121 faults

   waiting_record_kept
   FAULT cycle 4956: first cycle after reset: rec_ready 1 pair_valid 000 cmd 0 busy 1
   FAULT cycle 4961: beat 3021 lane 0: length 1 data 000000000000 error 0, model length 15 data 08d9c0000000 error 0
   VLC RESET FAIL: 1008 faults

   first_record_lost
   FAULT cycle 7: beat 0 lane 0: length 40 data 0000352a0060 error 0, model length 18 data 038000000000 error 0
   VLC RESET FAIL: 1016 faults

The threshold_2 copy codes every entry right, so only the split test finds
it. The reset bench fails on it too, with the stall of the first beat (2
cycles against 1). The moved_entry copy fails the reset bench as well, with
29 faults, each a record of the moved entry dropped with the error flag.

4. Notes
========

A copy whose shared result owner is not cleared by reset passes the reset
bench. The owner is loaded on every advance together with stage 2, whose
valid bit is reset, so a stale owner only ever meets an empty stage 2. The
reset of the shared requests is the one that matters, as the request_kept
run shows.

The bench drives the VLC unit directly. The scheduler's own reset, the
packer and the top-level bench are outside it, and the top-level bench still
has no run with a reset on a waiting record. ``make ci`` was not run whole
for this record, because it includes sign-off and the flow. Its two new
steps were run as listed in section 2.
