# ============================================================================
# settings.mk  Implementation settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and tools
# ----------------------------------------------------------------------------
FLOW_HOME        ?= /opt/orfs/flow
KIT_DIR          := $(FLOW_HOME)/platforms/asap7
KIT_LIB          := $(KIT_DIR)/lib/NLDM
KIT_LEF          := $(KIT_DIR)/lef
YOSYS            ?= yosys
OPENROAD         ?= openroad
THREADS          := 4

# The first Vt named gives the flops, tie cells and clock buffers.
VT_LIST          := LVT RVT SLVT
VT_TAGS          := L R SL
PRIMARY_VT       := $(firstword $(VT_LIST))
PRIMARY_TAG      := $(firstword $(VT_TAGS))

LIBERTY          := $(foreach vt,$(VT_LIST), \
                      $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOP_LIBERTY     := $(KIT_LIB)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

TECH_LEF         := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS        := $(foreach tag,$(VT_TAGS),$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Partition macros, then the top's own. The SRAM views are typical only.
PART_MACROS      := fakeram_256x64 fakeregfile_128x64
TOP_MACROS       := fakeram7_256x256 fakeram_256x128
PART_MACRO_LIBS  := $(foreach m,$(PART_MACROS),$(KIT_LIB)/$(m).lib)
PART_MACRO_LEFS  := $(foreach m,$(PART_MACROS),$(KIT_LEF)/$(m).lef)
TOP_MACRO_LIBS   := $(PART_MACRO_LIBS) $(foreach m,$(TOP_MACROS),$(KIT_LIB)/$(m).lib)
TOP_MACRO_LEFS   := $(PART_MACRO_LEFS) $(foreach m,$(TOP_MACROS),$(KIT_LEF)/$(m).lef)

SETRC_TCL        := $(KIT_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DELAY_PS   := 1176
# Steps that keep the RTL's registers and names for the rtl check, and the
# mapping mode (runs/ec_part_area.rst gives the cost of each)
SYNTH_OPTIONS    ?= keep_words keepdc nofsm word_memories abc_delay
SYNTH_HIERARCHY  ?= 0
TIE_HI           := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIE_LO           := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
BUFFER_CELL      := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
# Output load for mapping, four BUFx2 inputs
ABC_LOAD_FF      := 3.898

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
CORE_UTIL_PCT    := 48
CORE_ASPECT      := 1.5
# Die margin of eight rows puts the core origin on both the row grid and
# the M4 track grid, so macros snapped to it keep their pins on tracks.
CORE_MARGIN      := 2.16
# Tree and repair buffers still to come after placement, over the
# synthesized area plus scan flops.
BUFFER_RESERVE   := 0.05
MACRO_HALO       := 2.0
PIN_CHANNEL      := 10.0
SITE             := asap7sc7p5t
TAP_CELL         := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
TAP_DISTANCE     := 25
FENCE_DENSITY    := 0.55
MIN_LAYER        := M2
MAX_LAYER        := M6
CLOCK_MIN_LAYER  := M4
PASS_LAYERS      := M4 M6
SOUTH_LAYER      := M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
RAIL_WIDTH       := 0.018
M5_WIDTH         := 0.12
M5_PITCH         := 5.4
M6_WIDTH         := 0.288
M6_PITCH         := 5.4
MACRO_M5_PITCH   := 2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_SKIP        := *reset_sync* *rst_sync*
# Scan outputs stay tied low until the chains are stitched, so the
# partition model has no arc to them and the top cannot time them yet.
UNSTITCHED_PORTS := scan_out*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY    := 0.62
# Routability mode ran 19 rounds on the partition (12 min) without reaching
# its congestion target, so congestion is left to global routing.
PLACE_MODE       := -timing_driven
PLACE_SLEW_MARGIN  := 10
PLACE_SETUP_MARGIN := 10
REPORT_PATHS     := 50

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
TOP_MARGIN       := 10.0
TOP_CHANNEL      := 10.0
TOP_CHANNEL_MAX  := 12.0
TOP_STRIP_SPACE  := 8.0
TOP_MAX_LAYER    := M7
# routed or placed, see the Makefile
TOP_PART_VIEW    ?= routed
TOP_HARD_BLOCKS  := ec_part

# ----------------------------------------------------------------------------
# Top power grid and bumps
# ----------------------------------------------------------------------------
# Each net has one strap a pitch. The M7 straps drop onto the partitions'
# M6 pins and take the followpins of the top's rows. M8 and M9 spread the
# bump current. The first top sign-off run, with M7 at 10.8 um and 1.6 um
# M8 and M9 straps at 12.8 um, read 4.06% of drop on VDD and 3.57% on VSS
# against the top's 1.8%, worst at the partitions' pins; trials on the grid
# alone (runs/ec_top_ir.rst) showed the M8 and M9 straps and the M7 pitch
# over the partitions to bind. M8 and M9 now have 2.0 um straps (their
# widest) at 6.4 um. Release 1.1 puts the same partition power into 6.5%
# less area, and make ir-estimate-top read 1.57% (VDD) and 1.54% (VSS) on
# its grid with M7 at 5.4 um, which release 1.0's sign-off ratio puts at
# about 1.7% against the 1.8% limit. The drop lies over the partitions, in
# the M7 straps that carry the current from M8 down onto the partitions' M6
# pins (4 ohm a square at that pitch, against 1.1 for M8 and M9). Halving
# the M7 pitch to 2.7 um read 1.15% and 1.31%; doubling the width instead
# read 1.39% and 1.34%, and aligning M8 and M9 with the bumps 1.57% and
# 1.36% (runs/ec_top_ir.rst, section 3). M7 power takes two fifths of the
# layer's tracks.
TOP_M7_WIDTH      := 0.544
TOP_M7_PITCH      := 2.7
TOP_M7_OFFSET     := 2.0
TOP_M8_WIDTH      := 2.0
TOP_M8_PITCH      := 6.4
TOP_M8_OFFSET     := 3.2
TOP_M9_WIDTH      := 2.0
TOP_M9_PITCH      := 6.4
TOP_M9_OFFSET     := 3.2
# V6 and V8 cut pitches wider than pdngen's own, which break the deck's via
# spacing
TOP_M7_CUT_PITCH  := 0.078
TOP_M9_CUT_PITCH  := 0.114
# The kit's extraction rules, in kohm/um, as the platform leaves them out
TOP_M8_RESISTANCE := 8.4e-3
TOP_M9_RESISTANCE := 8.9e-3
TOP_BUMP_PITCH    := 50
TOP_BUMP_SIZE     := 16
TOP_BUMP_POINT_STEP := 4
TOP_BUMP_FILE     := signoff/ec_top_bumps.toml

# ----------------------------------------------------------------------------
# Top scan and repair
# ----------------------------------------------------------------------------
# The TAP's registers are clocked by tck and reset by trst_n, and neither
# they nor the reset synchronizers are scanned.
TOP_SCAN_SKIP       := *u_tap_ctrl.* *u_core_reset.* *u_cfg_reset.*
# The first clock is the partitions', on which every top chain must start
# and end. Chip chains run through the partitions in this order and then
# through the top chain.
TOP_SCAN_CLOCKS     := core_clk cfg_clk
TOP_SCAN_PARTITIONS := u_part0 u_part1 u_part2 u_part3
# Timing-driven placement stopped in its rebuffering of the scan enable,
# which reaches 3,000 scan flops across the whole die (RSZ-2008), so the
# top is placed for wire length and repaired after the tree.
TOP_PLACE_MODE      :=
# Partition clock pins may arrive this much before the latest one, in ps.
# It is about half the delay of one clock buffer, so that padding never
# overshoots by more than it corrects.
TOP_CLOCK_PAD_TOLERANCE := 15
# A clock sink farther than this from its leaf buffer, in um, gets a clock
# buffer of its own.
TOP_CLOCK_LEAF_SPAN := 80
# Slew and capacitance margin of the repair at global routing, in percent
TOP_SLEW_MARGIN     := 25
TOP_SETUP_MARGIN    := 20
TOP_HOLD_MARGIN     := 20

# ----------------------------------------------------------------------------
# Corners after placement
# ----------------------------------------------------------------------------
LIBERTY_FF       := $(subst _SS_,_FF_,$(LIBERTY))
LIBERTY_TT       := $(subst _SS_,_TT_,$(LIBERTY))

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
SCAN_CHAINS      := 8
# Band height of the walk through each stripe, eight rows
SCAN_BAND        := 2.16
LOCKUP_CELL      := DLLx1_ASAP7_75t_$(PRIMARY_TAG)
SCAN_BALANCE_PCT := 5

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
CLOCK_WIRE_LAYER := M5
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_$(PRIMARY_TAG)
CLOCK_BUFFERS    := BUFx12_ASAP7_75t_$(PRIMARY_TAG)
# Margins in ps. The first routed run lost 11 ps of setup and 13 ps of hold
# from the tree to extraction, and flat timing at the top reads hold inside
# a block a further 4 to 6 ps worse than the block alone.
SETUP_MARGIN     := 20
HOLD_MARGIN      := 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64
# The router's result depends on its thread count, so it is pinned.
ROUTE_THREADS    := 8

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Goals in ps on extracted parasitics. Hold keeps the 4 to 6 ps that the
# top's flat timing takes from a block's hold.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN  := 6
# Slew goal as a percentage of the limit left free. The partition met
# sign-off's slew limits with the flow's own margins, so it repairs only
# pins over the limit; the top's first sign-off run read slews up to 20%
# above the flow's on its long nets (384 ps at a pin the flow left under
# 320 ps), so the top keeps a fifth of the limit free.
ECO_SLEW_MARGIN     := 0
TOP_ECO_SLEW_MARGIN := 20
# Rounds of repair, each on a fresh extraction. Repair sizes new buffers on
# estimated wires: in the top's first ECO, four of the buffers that it
# added drove their routed nets to 329 to 348 ps, which only a second
# extraction showed.
ECO_ROUNDS          := 3
# The top stops after two rounds. On the layout of the RTL repairs its
# third round's slew repair (a fifth of the limit kept free) buffered the
# reset net into u_part3, and the setup repair after it stopped on that
# buffer's incomplete global route (RSZ-0074, "found route to 1 pins,
# expected 2"), with or without buffering of its own. After two rounds
# the extraction read no pin over its slew limit (13.6% of it left free),
# hold +4.96 ps, and setup short only on paths from core_rst_n, which the next
# stage (eco_nets_top.tcl) takes in hand.
TOP_ECO_ROUNDS      := 2
# Clock balance goal of the top's ECO in ps, half the delay of one clock
# pad at SS (23 ps). The closing build's routed top had its registers 50 ps
# early at SS against the partitions' flops, balanced at CTS on estimated
# wires, which cost 25 ps of hold at partition inputs and setup in flat
# timing (flow/eco.tcl, balance_clocks).
TOP_ECO_BALANCE_TOLERANCE := 12
# The balance's goal puts the top's registers this much after the
# partitions' flops at SS, so that the inputs that run from the ports
# straight into the partitions keep their hold (eco_balance.tcl). With the
# tolerance, the window runs from level to about one pad late.
TOP_ECO_BALANCE_TARGET := 12
# Nets of the top longer than ECO_NET_LENGTH um on paths still short of
# the setup goal after the ECO get a repeater for every ECO_NET_SPAN um
# begun beyond the first (eco_nets_top.tcl). The third closing run's top
# missed setup only on the reset net to u_part3, 463 um from its port, in
# spans of 128 to 144 um.
ECO_NET_LENGTH := 60
# An input port's buffer farther than this from its port, in um, on a path
# still short of the setup goal is moved beside the port first.
ECO_PORT_REACH := 20
ECO_NET_SPAN   := 120
ECO_NET_BUFFER := BUFx12f_ASAP7_75t_SL
# Nets whose repeaters the stage has already measured to slow their path on
# this layout, so that it does not route and remove them again. Net names
# follow the layout, so the list starts empty for a new one.
ECO_NET_SKIP   :=
# Removal checks from the ports under ECO_REMOVAL_MARGIN ps get a chain of
# ECO_REMOVAL_BUFFER cells, one for every ECO_REMOVAL_STEP ps begun of the
# shortfall (eco_nets_top.tcl). The margin covers the 25.3 ps by which the
# fourth closing run's flat timing, whose port reference is the mean over
# the chip's registers, put the port reference earlier than the top's
# sign-off at SS, where u_core_reset.release_n read -10.20 ps flat and
# +15.12 ps at sign-off. The step is the cell's delay into one register pin
# at FF (9.1 to 10.4 ps on that run's final top; 22.2 ps at SS), so that
# the margin holds at both corners.
ECO_REMOVAL_MARGIN := 40
ECO_REMOVAL_STEP   := 10
ECO_REMOVAL_BUFFER := BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
# Every Vt has its own implant, so each gets its own fillers.
FILL_CELLS       := $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
# Partition nets routed again before the fill, one for each corner-spacing
# marker that sign-off's routing check finds on this layout and the router
# does not (M2 at 151.047 22.203 um, beside clknet_leaf_449_core_clk)
FINAL_REROUTE_NETS := net6651
# Top nets routed again before the fill, one for each marker that detailed
# routing left and the ECOs did not touch (M3 spacing to VSS at 257.796
# 66.929 um on the layout of the RTL repairs, in every ECO route's report)
TOP_FINAL_REROUTE_NETS := net2821
# Top cells moved along their row before that routing, each a pattern of its
# name and a shift in um. Routing net2821 again left its marker, which lies
# between the VSS via stack of an M7 strap and the net's M3 drop to the SE
# pin of product_high[8] (pin 257.143 to 258.182 um, strap 257.688 to
# 258.232 um), with the SE pin of product_high[9] stacked in the row above.
# The flop moves 1.62 um west into the row's free space (251.748 to
# 256.932 um), so that its SE pin lies between two straps.
TOP_FINAL_MOVES  := u_ctx_init.g_lane*5*.product_high*8* -1.62
# Buffer put among the top chains' end latches in the top's final stage, so
# that they no longer hang on the leaf buffers' 30 um driving net (sign-off's
# clock slew at TT, 69.0 ps against 60 ps, on the layout of the RTL repairs)
TOP_FINAL_LATCH_BUFFER := $(firstword $(CLOCK_BUFFERS))
RCX_RULES        := $(KIT_DIR)/rcx_patterns.rules
KLAYOUT_TECH     := $(KIT_DIR)/KLayout/asap7.lyt
CELL_GDS         := $(foreach tag,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The fake SRAMs ship no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY  := fake.*
