.. ============================================================================
.. ec_part_area.rst  Partition area recovery after release 1.0
.. ============================================================================

=========================
Partition area recovery
=========================

1. Result
=========

The partition's registers were compared with what each unit's function
needs, using the breakdown synthesis (``SYNTH_HIERARCHY=1 make synth-part``,
then ``tools/synth_units.py``) with the release settings. Registers that
copied another register, or held a constant, were removed in five RTL
changes, and two more commits tidied the MBIST change. The partition loses
1,401 cells and 401 flip-flops in the breakdown, and 1,135 cells after flat
synthesis, with the bench's figures unchanged (987 bins and 2,969 pairs per
1,000 cycles).

The units that changed are listed below, in cells and flip-flops of the
breakdown synthesis.

====================================== ================ ================
unit                                   release 1.0      after
====================================== ================ ================
sram_sp_256x64, each of four           294 / 64         224 / 1
sram_2p_128x64                         315 / 64         245 / 1
mbist_engine with its five compares    740 / 16         446 / 16
mbist_march                            171 / 29         167 / 28
bit_cat                                6,232 / 536      5,945 / 512
bit_pack                               2,461 / 230      2,104 / 206
nbr_row                                1,687 / 351      1,642 / 322
ctx_store                              470 / 152        453 / 144
cabac_ctx                              1,367 / 162      1,359 / 162
sum of all units                       57,352 / 8,281   55,951 / 7,880
ec_part, flat synthesis                53,880 / 8,273   52,745 / 7,872
====================================== ================ ================

The flat count moves by up to about 200 cells with the delay mapping of
logic that did not change, so the breakdown is the better measure of each
change. The commits gave the flat counts below.

====================================== ============ ==============
change                                 flat cells   breakdown cells
====================================== ============ ==============
MBIST compare before the register      -657         -655
neighbour row write register           -193         -45
concatenation held length copies       -38          -316
bit packer offset copies               -560         -332
MBIST fail flags in mbist_compare      +146         +24
context store read port                -25          -73
march without check_data               +192         -4
====================================== ============ ==============

2. Shifter select copies
========================

The bit packer and the concatenation tree kept four copies of their shift
amount, one for each quarter of the shifter. Two flow placements
(``make place-part``, flow mode, SS) were made to judge whether timing
needs them, one at commit 5e99c03 with the copies and one without. The
worst paths were then read on each placement with OpenSTA and placement
parasitics.

====================================== ================ ================
paths                                  with copies      without copies
====================================== ================ ================
partition worst                        +65.7 ps         +68.4 ps
from the bit packer's offset           +319.5 ps        +231.5 ps
from the concatenation held length     +307.4 ps        +279.3 ps
into the five MBIST mismatch flops     not read         +566.5 ps
from ``cabac_ctx`` stage1_ctx          not read         +1,033.3 ps
====================================== ================ ================

Both shifters keep more than 160 ps above the partition's worst path, which
lost about 37 ps from placement to routing in release 1.0, so the copies
were removed.

3. Changes not made
===================

* ``coef_buf`` keeps the nonzero and one flags of each queued beat. Forming
  both from the queued data saves 48 flip-flops but gave 3,899 cells against
  3,852, and forming only the one flags from the selected word saves 24 but
  gave 3,905. The compares then sit in later paths, where the delay mapping
  likely spends more cells on them, and neither form was kept.
* ``bit_cat`` keeps its skid register (144 flip-flops). Without it,
  ``advance`` would follow the chunk handshake, which reaches the group
  register 583 ps after the clock, against 111 ps for the skid's flag. The
  path from ``advance`` into the VLC engines has +310.8 ps, so it would miss
  by about 120 ps.
* The reset tree's copies (``rst_front`` and the others) are kept, because
  they are the pipelined, replicated reset of the specification.

4. Not run
==========

None of the changes was routed or signed off. The chip MBIST simulation on
final netlists (``make mbist-chip``), the scan checks, equivalence and the
gate simulations wait for the next full build. The partition's bench,
mutants (28 of 30, 20 of 20 control) and coverage (99.44% of lines, 98.54%
of branches), and the top's bench and mutants (27 of 30, 19 of 20 control,
runs/mutants.rst, section 5), were run on the last change.
