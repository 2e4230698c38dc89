# ============================================================================
# Makefile  Implementation flow of the entropy coder
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk

FLOW_DIR    := flow
RTL_DIR     ?= rtl
PART_SDC    ?= constraints/ec_part.sdc
TOP_SDC     ?= constraints/ec_top.sdc
BUILD       ?= build
PART_DIR    := $(BUILD)/ec_part
TOP_DIR     := $(BUILD)/ec_top

# Partition views that the top reads. TOP_PART_VIEW=placed takes the
# placement abstract instead, with its SS model at both corners and no scan
# arcs yet, so that the top can be worked on before the partition is routed.
ifeq ($(TOP_PART_VIEW),placed)
TOP_PART_LEF    := $(PART_DIR)/ec_part.lef
TOP_PART_LIB    := $(PART_DIR)/ec_part.lib
TOP_PART_LIB_FF := $(PART_DIR)/ec_part.lib
TOP_UNSTITCHED  := $(UNSTITCHED_PORTS)
else
TOP_PART_LEF    := $(PART_DIR)/views/ec_part.lef
TOP_PART_LIB    := $(PART_DIR)/views/ec_part_SS.lib
TOP_PART_LIB_FF := $(PART_DIR)/views/ec_part_FF.lib
TOP_UNSTITCHED  :=
endif

TOP_ONLY    := ec_top ctx_init merger reg_port reg_core tap_ctrl mbist_seq mbist_compare sram_sp_256x128 sram_sp_256x256
TOP_RTL     := $(sort $(wildcard $(RTL_DIR)/*.sv))
PART_RTL    := $(filter-out $(TOP_ONLY:%=$(RTL_DIR)/%.sv),$(TOP_RTL))

export FLOW_DIR THREADS KIT_DIR LIBERTY FLOP_LIBERTY TECH_LEF CELL_LEFS SETRC_TCL
export SYNTH_DONT_USE SYNTH_DELAY_PS TIE_HI TIE_LO BUFFER_CELL ABC_LOAD_FF SYNTH_OPTIONS SYNTH_HIERARCHY
export CORE_UTIL_PCT CORE_ASPECT CORE_MARGIN BUFFER_RESERVE MACRO_HALO PIN_CHANNEL SITE
export TAP_CELL TAP_DISTANCE FENCE_DENSITY MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER PASS_LAYERS SOUTH_LAYER
export RAIL_WIDTH M5_WIDTH M5_PITCH M6_WIDTH M6_PITCH MACRO_M5_PITCH
export SCAN_SKIP UNSTITCHED_PORTS PLACE_DENSITY PLACE_MODE REPORT_PATHS PLACE_SLEW_MARGIN PLACE_SETUP_MARGIN
export TOP_MARGIN TOP_CHANNEL TOP_CHANNEL_MAX TOP_STRIP_SPACE TOP_MAX_LAYER
export LIBERTY_FF SCAN_CHAINS SCAN_BAND LOCKUP_CELL CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS
export SCAN_BALANCE_PCT SCAN_ORDER SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT ROUTE_ITERATIONS ROUTE_THREADS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_ROUNDS FILL_CELLS RCX_RULES GDS_ALLOW_EMPTY ECO_PORT_REACH ECO_NET_LENGTH ECO_NET_SPAN ECO_NET_BUFFER ECO_NET_SKIP FINAL_REROUTE_NETS \
  ECO_REMOVAL_MARGIN ECO_REMOVAL_STEP ECO_REMOVAL_BUFFER
export DESIGN OUT_DIR SDC MACRO_LIBS MACRO_LEFS RTL_LIST BLACKBOXES PLACE_FROM CHECK_DB TOP_DB
export MACRO_LIBS_FF TOP_HARD_BLOCKS TOP_CLOCK_PAD_TOLERANCE TOP_CLOCK_LEAF_SPAN TOP_SLEW_MARGIN
export TOP_SETUP_MARGIN TOP_HOLD_MARGIN
export TOP_M7_WIDTH TOP_M7_PITCH TOP_M7_OFFSET TOP_M8_WIDTH TOP_M8_PITCH TOP_M8_OFFSET
export TOP_M9_WIDTH TOP_M9_PITCH TOP_M9_OFFSET TOP_M7_CUT_PITCH TOP_M9_CUT_PITCH TOP_M8_RESISTANCE TOP_M9_RESISTANCE
export TOP_BUMP_PITCH TOP_BUMP_SIZE TOP_BUMP_POINT_STEP TOP_SCAN_CLOCKS TOP_SCAN_PARTITIONS

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
$(PART_DIR)/%: DESIGN     := ec_part
$(PART_DIR)/%: OUT_DIR    := $(PART_DIR)
$(PART_DIR)/%: SDC        := $(PART_SDC)
$(PART_DIR)/%: MACRO_LIBS := $(PART_MACRO_LIBS)
$(PART_DIR)/%: MACRO_LEFS := $(PART_MACRO_LEFS)
$(PART_DIR)/%: RTL_LIST   := $(PART_DIR)/rtl.list
$(PART_DIR)/%: BLACKBOXES :=

$(TOP_DIR)/%: DESIGN      := ec_top
$(TOP_DIR)/%: OUT_DIR     := $(TOP_DIR)
$(TOP_DIR)/%: SDC         := $(TOP_SDC)
$(TOP_DIR)/%: MACRO_LIBS  := $(TOP_MACRO_LIBS) $(TOP_PART_LIB)
$(TOP_DIR)/%: MACRO_LIBS_FF := $(TOP_MACRO_LIBS) $(TOP_PART_LIB_FF)
$(TOP_DIR)/%: MACRO_LEFS  := $(TOP_MACRO_LEFS) $(TOP_PART_LEF)
$(TOP_DIR)/%: RTL_LIST    := $(TOP_DIR)/rtl.list
$(TOP_DIR)/%: BLACKBOXES  := ec_part

# ----------------------------------------------------------------------------
# Stamps and stage runs
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's input file contents and settings, and
# is rewritten only when that hash changes. Make dates alone would rerun
# every stage after a checkout.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

define run
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "[$(1)] $(DESIGN)"
	@start=$$(date +%s); \
	if ! $(2) > $(@D)/logs/$(1).log 2>&1; then \
	  tail -n 25 $(@D)/logs/$(1).log; \
	  echo "[$(1)] $(DESIGN) FAILED, log in $(@D)/logs/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(@D)/reports/$(1).time
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_ROUTE = $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

SYNTH_VARS  := DESIGN LIBERTY FLOP_LIBERTY MACRO_LIBS BLACKBOXES SYNTH_DONT_USE SYNTH_DELAY_PS \
               TIE_HI TIE_LO BUFFER_CELL ABC_LOAD_FF SYNTH_OPTIONS SYNTH_HIERARCHY
FLOOR_VARS  := CORE_UTIL_PCT CORE_ASPECT CORE_MARGIN BUFFER_RESERVE MACRO_HALO PIN_CHANNEL SITE \
               TAP_CELL TAP_DISTANCE FENCE_DENSITY MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER PASS_LAYERS \
               SOUTH_LAYER MACRO_LEFS UNSTITCHED_PORTS
PDN_VARS    := RAIL_WIDTH M5_WIDTH M5_PITCH M6_WIDTH M6_PITCH MACRO_M5_PITCH
SCAN_VARS   := SCAN_SKIP
PLACE_VARS  := UNSTITCHED_PORTS PLACE_DENSITY PLACE_MODE REPORT_PATHS PLACE_SLEW_MARGIN PLACE_SETUP_MARGIN
STITCH_VARS := SCAN_CHAINS SCAN_BAND SCAN_SKIP LOCKUP_CELL BUFFER_CELL
CTS_VARS    := LIBERTY_FF CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS MACRO_HALO SETUP_MARGIN HOLD_MARGIN REPORT_PATHS
GRT_VARS    := LIBERTY_FF MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN
DRT_VARS    := MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_ITERATIONS
ECO_VARS    := LIBERTY_FF RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_ROUNDS MIN_LAYER MAX_LAYER \
               CLOCK_MIN_LAYER ROUTE_ITERATIONS REPORT_PATHS
FINAL_VARS  := LIBERTY_FF FILL_CELLS TAP_CELL RCX_RULES FINAL_REROUTE_NETS MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_ITERATIONS
GDS_VARS    := KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
TOP_VARS    := UNSTITCHED_PORTS TOP_MARGIN TOP_CHANNEL TOP_CHANNEL_MAX TOP_STRIP_SPACE TOP_MAX_LAYER MACRO_HALO \
               SITE TAP_CELL TAP_DISTANCE MACRO_LEFS TOP_SCAN_PARTITIONS
TOP_PDN_VARS    := RAIL_WIDTH M5_WIDTH M6_WIDTH M6_PITCH MACRO_M5_PITCH TOP_HARD_BLOCKS \
                   TOP_M7_WIDTH TOP_M7_PITCH TOP_M7_OFFSET TOP_M8_WIDTH TOP_M8_PITCH TOP_M8_OFFSET \
                   TOP_M9_WIDTH TOP_M9_PITCH TOP_M9_OFFSET TOP_M7_CUT_PITCH TOP_M9_CUT_PITCH \
                   TOP_M8_RESISTANCE TOP_M9_RESISTANCE
TOP_STITCH_VARS := SCAN_CHAINS TOP_SCAN_SKIP TOP_SCAN_CLOCKS TOP_SCAN_PARTITIONS LOCKUP_CELL TOP_UNSTITCHED
TOP_CTS_VARS    := LIBERTY_FF CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS TOP_HARD_BLOCKS MACRO_HALO \
                   TOP_CLOCK_PAD_TOLERANCE TOP_CLOCK_LEAF_SPAN TOP_SETUP_MARGIN TOP_HOLD_MARGIN
TOP_GRT_VARS    := LIBERTY_FF MIN_LAYER TOP_MAX_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT TOP_SLEW_MARGIN \
                   TOP_SETUP_MARGIN TOP_HOLD_MARGIN
TOP_DRT_VARS    := MIN_LAYER TOP_MAX_LAYER CLOCK_MIN_LAYER ROUTE_ITERATIONS
TOP_ECO_VARS    := LIBERTY_FF RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN TOP_ECO_SLEW_MARGIN TOP_ECO_ROUNDS MIN_LAYER \
                   TOP_ECO_BALANCE_TOLERANCE TOP_ECO_BALANCE_TARGET CLOCK_BUFFERS \
                   TOP_MAX_LAYER CLOCK_MIN_LAYER ROUTE_ITERATIONS REPORT_PATHS
TOP_NETS_VARS   := LIBERTY_FF RCX_RULES ECO_SETUP_MARGIN ECO_PORT_REACH ECO_NET_LENGTH ECO_NET_SPAN ECO_NET_BUFFER ECO_NET_SKIP SYNTH_DONT_USE \
                   ECO_REMOVAL_MARGIN ECO_REMOVAL_STEP ECO_REMOVAL_BUFFER \
                   MIN_LAYER TOP_MAX_LAYER \
                   CLOCK_MIN_LAYER ROUTE_ITERATIONS ROUTE_THREADS

.PHONY: FORCE

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
$(PART_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(PART_RTL) $(FLOW_DIR)/synth.tcl,$(SYNTH_VARS))

$(PART_DIR)/1_synth.v: $(PART_DIR)/1_synth.stamp
	@printf '%s\n' $(PART_RTL) > $(RTL_LIST)
	$(call run,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(PART_DIR)/2_floorplan.stamp: $(PART_DIR)/1_synth.v FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/floorplan_part.tcl $(FLOW_DIR)/load.tcl,$(FLOOR_VARS))

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan_part.tcl)

$(PART_DIR)/3_pdn.stamp: $(PART_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/pdn_part.tcl $(FLOW_DIR)/load.tcl,$(PDN_VARS))

$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.stamp
	$(call run,3_pdn,$(OPENROAD_RUN) $(FLOW_DIR)/pdn_part.tcl)

$(PART_DIR)/4_scan.stamp: $(PART_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/load.tcl,$(SCAN_VARS))

$(PART_DIR)/4_scan.odb: $(PART_DIR)/4_scan.stamp
	$(call run,4_scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

$(PART_DIR)/5_place.stamp: $(PART_DIR)/4_scan.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load.tcl,$(PLACE_VARS))

$(PART_DIR)/5_place.odb: PLACE_FROM := 4_scan.odb
$(PART_DIR)/5_place.odb: $(PART_DIR)/5_place.stamp
	$(call run,5_place,$(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)

$(PART_DIR)/5_place.png: $(PART_DIR)/5_place.odb $(FLOW_DIR)/image.py
	$(call run,image,klayout -zz -r $(FLOW_DIR)/image.py -rd def_file=$(PART_DIR)/5_place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd png=$@)

# Abstract and timing view for the top, one corner in this session
$(PART_DIR)/abstract.stamp: $(PART_DIR)/5_place.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/load.tcl,LIBERTY)

$(PART_DIR)/ec_part.lef: $(PART_DIR)/abstract.stamp
	$(call run,abstract,$(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)

$(PART_DIR)/ec_part.lib: $(PART_DIR)/ec_part.lef

# ----------------------------------------------------------------------------
# Partition from placement to GDS
# ----------------------------------------------------------------------------
# The scan outputs are driven once the chains are stitched, so from here on
# they must be timed like every other port.
$(PART_DIR)/6_1_stitch.stamp: $(PART_DIR)/5_place.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/load.tcl,$(STITCH_VARS))

$(PART_DIR)/6_1_stitch.odb: private UNSTITCHED_PORTS :=
$(PART_DIR)/6_1_stitch.odb: $(PART_DIR)/6_1_stitch.stamp
	$(call run,6_1_stitch,$(OPENROAD_RUN) $(FLOW_DIR)/scan_stitch.tcl)

$(PART_DIR)/scan_chains.txt: $(PART_DIR)/6_1_stitch.odb

# The chains are traced again on the final database, through the buffers
# that hold repair puts on their links.
check-scan: $(PART_DIR)/6_final.odb
	@CHECK_DB=$< SCAN_ORDER=$(PART_DIR)/scan_chains.txt DESIGN=ec_part \
	  $(OPENROAD_RUN) $(FLOW_DIR)/check_scan.tcl 2>&1 | grep -v '^\[INFO' | tee $(PART_DIR)/reports/check_scan.rpt

$(PART_DIR)/6_2_cts.stamp: $(PART_DIR)/6_1_stitch.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/load.tcl,$(CTS_VARS))

$(PART_DIR)/6_2_cts.odb: $(PART_DIR)/6_2_cts.stamp
	$(call run,6_2_cts,$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl)

$(PART_DIR)/6_3_grt.stamp: $(PART_DIR)/6_2_cts.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(GRT_VARS))

$(PART_DIR)/6_3_grt.odb: $(PART_DIR)/6_3_grt.stamp
	$(call run,6_3_grt,$(OPENROAD_RUN) $(FLOW_DIR)/global_route.tcl)

$(PART_DIR)/6_4_route.stamp: $(PART_DIR)/6_3_grt.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/load.tcl,$(DRT_VARS))

$(PART_DIR)/6_4_route.odb: $(PART_DIR)/6_4_route.stamp
	$(call run,6_4_route,$(OPENROAD_ROUTE) $(FLOW_DIR)/detail_route.tcl)

# A timing ECO on the routed database. It leaves the database as it is
# when the extracted slack already meets its goals.
$(PART_DIR)/6_5_eco.stamp: $(PART_DIR)/6_4_route.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/corners_top.tcl \
	  $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(ECO_VARS))

$(PART_DIR)/6_5_eco.odb: $(PART_DIR)/6_5_eco.stamp
	$(call run,6_5_eco,ECO_LOADER=load_corners $(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl)

$(PART_DIR)/6_final.stamp: $(PART_DIR)/6_5_eco.odb FORCE
	$(call stamp,$< $(PART_SDC) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(FINAL_VARS))

$(PART_DIR)/6_final.odb: $(PART_DIR)/6_final.stamp
	$(call run,6_final,$(OPENROAD_RUN) $(FLOW_DIR)/finish.tcl)

$(PART_DIR)/6_final.def $(PART_DIR)/6_final.v $(PART_DIR)/6_final.spef: $(PART_DIR)/6_final.odb

$(PART_DIR)/6_final.gds.stamp: $(PART_DIR)/6_final.odb FORCE
	$(call stamp,$(PART_DIR)/6_final.def $(FLOW_DIR)/gds.py,$(GDS_VARS))

$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.gds.stamp
	$(call run,gds,klayout -zz -r $(FLOW_DIR)/gds.py -rd def_file=$(PART_DIR)/6_final.def \
	  -rd design=$(DESIGN) -rd tech_file=$(KLAYOUT_TECH) -rd gds_files="$(CELL_GDS)" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd out_file=$@)

$(PART_DIR)/6_final.png: $(PART_DIR)/6_final.odb $(FLOW_DIR)/image.py
	$(call run,image_final,klayout -zz -r $(FLOW_DIR)/image.py -rd def_file=$(PART_DIR)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd png=$@)

# Hand-off views of the routed partition, one corner in each session
VIEW_CORNERS := SS FF TT
PART_VIEWS   := $(foreach corner,$(VIEW_CORNERS),$(PART_DIR)/views/ec_part_$(corner).lib)

$(PART_VIEWS): $(PART_DIR)/views/ec_part_%.lib: $(PART_DIR)/6_final.odb $(PART_SDC) $(FLOW_DIR)/views.tcl
	$(call run,views_$*,VIEW_CORNER=$* LIBERTY="$(subst _SS_,_$*_,$(LIBERTY))" $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)

$(PART_DIR)/views/ec_part.lef: $(PART_DIR)/views/ec_part_SS.lib

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
$(TOP_DIR)/1_synth.stamp: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(FLOW_DIR)/synth.tcl,$(SYNTH_VARS))

$(TOP_DIR)/1_synth.v: MACRO_LIBS := $(TOP_MACRO_LIBS)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	@printf '%s\n' $(TOP_RTL) > $(RTL_LIST)
	$(call run,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) FORCE
	$(call stamp,$< $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SDC) \
	  $(FLOW_DIR)/floorplan_top.tcl $(FLOW_DIR)/load.tcl,$(TOP_VARS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan_top.tcl)

$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/load.tcl,$(TOP_PDN_VARS))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(call run,3_pdn,$(OPENROAD_RUN) $(FLOW_DIR)/pdn_top.tcl)

# Bump feed points for sign-off, written from the grid into a committed file
power-sources-top: $(TOP_DIR)/3_pdn.odb
	@CHECK_DB=$< BUMP_FILE=$(TOP_BUMP_FILE) DESIGN=ec_top \
	  $(OPENROAD_RUN) $(FLOW_DIR)/bumps_top.tcl 2>&1 | grep -v '^\[INFO' | tee $(TOP_DIR)/reports/bumps.rpt

# Static drop estimate of the top's grid, before placement, fed at the bumps
# of the database's own outline. Partitions and SRAMs take the power given
# here at their pins; the top's cells are not placed yet. The sign-off run
# is the measure.
IR_ESTIMATE_DB   ?= $(TOP_DIR)/3_pdn.odb
IR_ESTIMATE_OUT  ?= $(BUILD)/ir_estimate_top
IR_PART_MW       ?= 41.40
IR_MACRO_MW      := fakeram_256x128=3.0 fakeram7_256x256=4.0
IR_SUPPLY_V      := 0.7

ir-estimate-top: $(IR_ESTIMATE_DB)
	@rm -rf $(IR_ESTIMATE_OUT) && mkdir -p $(IR_ESTIMATE_OUT)
	@CHECK_DB=$< BUMP_FILE=$(IR_ESTIMATE_OUT)/bumps.toml DESIGN=ec_top \
	  $(OPENROAD_RUN) $(FLOW_DIR)/bumps_top.tcl > $(IR_ESTIMATE_OUT)/bumps.log 2>&1 \
	  || { tail -n 5 $(IR_ESTIMATE_OUT)/bumps.log; echo "IR ERROR: bump points"; exit 1; }
	@grep '^BUMPS' $(IR_ESTIMATE_OUT)/bumps.log
	@IR_DB=$< IR_BUMPS=$(IR_ESTIMATE_OUT)/bumps.toml IR_OUT=$(IR_ESTIMATE_OUT) IR_SUPPLY_V=$(IR_SUPPLY_V) \
	  IR_PART_MW=$(IR_PART_MW) IR_MACRO_MW="$(IR_MACRO_MW)" \
	  $(OPENROAD_RUN) tools/ir_estimate_top.tcl > $(IR_ESTIMATE_OUT)/estimate.log 2>&1; \
	  grep -E '^IR ' $(IR_ESTIMATE_OUT)/estimate.log | tee $(IR_ESTIMATE_OUT)/summary.txt; \
	  grep -q '^IR END' $(IR_ESTIMATE_OUT)/estimate.log

# The partition's own scan script serves, with the top's exclusions.
$(TOP_DIR)/4_scan.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/load.tcl,TOP_SCAN_SKIP)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.stamp
	$(call run,4_scan,SCAN_SKIP="$(TOP_SCAN_SKIP)" $(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_scan.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load.tcl,$(PLACE_VARS) TOP_PLACE_MODE)

$(TOP_DIR)/5_place.odb: PLACE_FROM := 4_scan.odb
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.stamp
	$(call run,5_place,PLACE_MODE="$(TOP_PLACE_MODE)" $(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)

# ----------------------------------------------------------------------------
# Top level from placement to GDS
# ----------------------------------------------------------------------------
$(TOP_DIR)/6_1_stitch.stamp: $(TOP_DIR)/5_place.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(FLOW_DIR)/scan_stitch_top.tcl $(FLOW_DIR)/sram_clocks.tcl $(FLOW_DIR)/load.tcl,$(TOP_STITCH_VARS))

$(TOP_DIR)/6_1_stitch.odb: $(TOP_DIR)/6_1_stitch.stamp
	$(call run,6_1_stitch,SCAN_SKIP="$(TOP_SCAN_SKIP)" UNSTITCHED_PORTS="$(TOP_UNSTITCHED)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/scan_stitch_top.tcl)

$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/6_1_stitch.odb

# The chip chains are traced on the final database from scan_in through the
# partitions' scan pins and the top chains to scan_out.
check-scan-top: $(TOP_DIR)/6_final.odb
	@CHECK_DB=$< SCAN_ORDER=$(TOP_DIR)/scan_chains.txt SCAN_SKIP="$(TOP_SCAN_SKIP)" DESIGN=ec_top \
	  $(OPENROAD_RUN) $(FLOW_DIR)/check_scan_top.tcl 2>&1 | grep -v '^\[INFO' | tee $(TOP_DIR)/reports/check_scan.rpt

$(TOP_DIR)/6_2_cts.stamp: $(TOP_DIR)/6_1_stitch.odb FORCE
	$(call stamp,$< $(TOP_PART_LIB) $(TOP_PART_LIB_FF) $(TOP_SDC) $(FLOW_DIR)/cts_top.tcl $(FLOW_DIR)/sram_clocks.tcl \
	  $(FLOW_DIR)/corners_top.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(TOP_CTS_VARS))

$(TOP_DIR)/6_2_cts.odb: $(TOP_DIR)/6_2_cts.stamp
	$(call run,6_2_cts,$(OPENROAD_RUN) $(FLOW_DIR)/cts_top.tcl)

$(TOP_DIR)/6_3_grt.stamp: $(TOP_DIR)/6_2_cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(FLOW_DIR)/global_route_top.tcl $(FLOW_DIR)/corners_top.tcl \
	  $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(TOP_GRT_VARS))

$(TOP_DIR)/6_3_grt.odb: $(TOP_DIR)/6_3_grt.stamp
	$(call run,6_3_grt,$(OPENROAD_RUN) $(FLOW_DIR)/global_route_top.tcl)

# The partition's routing script serves, with the top's upper layer.
$(TOP_DIR)/6_4_route.stamp: $(TOP_DIR)/6_3_grt.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/load.tcl,$(TOP_DRT_VARS))

$(TOP_DIR)/6_4_route.odb: $(TOP_DIR)/6_4_route.stamp
	$(call run,6_4_route,MAX_LAYER=$(TOP_MAX_LAYER) $(OPENROAD_ROUTE) $(FLOW_DIR)/detail_route.tcl)

# The partition's ECO script serves, with the top's corner loader and upper
# layer, and a slew margin for sign-off's extraction of the long top nets.
$(TOP_DIR)/6_5_eco.stamp: $(TOP_DIR)/6_4_route.odb FORCE
	$(call stamp,$< $(TOP_PART_LIB) $(TOP_PART_LIB_FF) $(TOP_SDC) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl \
	  $(FLOW_DIR)/eco_balance.tcl $(FLOW_DIR)/corners_top.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(TOP_ECO_VARS))

$(TOP_DIR)/6_5_eco.odb: $(TOP_DIR)/6_5_eco.stamp
	$(call run,6_5_eco,ECO_LOADER=load_top_corners MAX_LAYER=$(TOP_MAX_LAYER) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_BALANCE_TOLERANCE=$(TOP_ECO_BALANCE_TOLERANCE) \
	  ECO_BALANCE_TARGET=$(TOP_ECO_BALANCE_TARGET) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl)

# Long nets on paths still short of the setup goal are routed again on the
# upper layers (eco_nets_top.tcl).
$(TOP_DIR)/6_6_nets.stamp: $(TOP_DIR)/6_5_eco.odb FORCE
	$(call stamp,$< $(TOP_PART_LIB) $(TOP_PART_LIB_FF) $(TOP_SDC) $(FLOW_DIR)/eco_nets_top.tcl $(FLOW_DIR)/extract.tcl \
	  $(FLOW_DIR)/corners_top.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(TOP_NETS_VARS))

$(TOP_DIR)/6_6_nets.odb: $(TOP_DIR)/6_6_nets.stamp
	$(call run,6_6_nets,ECO_NETS_IN=$(TOP_DIR)/6_5_eco.odb ECO_NETS_OUT=$@ MAX_LAYER=$(TOP_MAX_LAYER) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/eco_nets_top.tcl)

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/6_6_nets.odb FORCE
	$(call stamp,$< $(TOP_PART_LIB) $(TOP_PART_LIB_FF) $(TOP_SDC) $(FLOW_DIR)/finish_top.tcl \
	  $(FLOW_DIR)/corners_top.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/load.tcl,$(FINAL_VARS) TOP_FINAL_REROUTE_NETS TOP_FINAL_MOVES TOP_FINAL_LATCH_BUFFER TOP_MAX_LAYER)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	$(call run,6_final,FINAL_REROUTE_NETS="$(TOP_FINAL_REROUTE_NETS)" FINAL_MOVES="$(TOP_FINAL_MOVES)" FINAL_LATCH_BUFFER=$(TOP_FINAL_LATCH_BUFFER) MAX_LAYER=$(TOP_MAX_LAYER) \
	  $(OPENROAD_RUN) $(FLOW_DIR)/finish_top.tcl)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb

# The partition's cells take the partition's own routed layout.
$(TOP_DIR)/6_final.gds.stamp: $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.gds FORCE
	$(call stamp,$(TOP_DIR)/6_final.def $(PART_DIR)/6_final.gds $(FLOW_DIR)/gds_top.py,$(GDS_VARS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.gds.stamp
	$(call run,gds,klayout -zz -r $(FLOW_DIR)/gds_top.py -rd def_file=$(TOP_DIR)/6_final.def \
	  -rd design=$(DESIGN) -rd tech_file=$(KLAYOUT_TECH) -rd gds_files="$(CELL_GDS)" \
	  -rd block_gds_files="$(PART_DIR)/6_final.gds" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd out_file=$@)

$(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.odb $(FLOW_DIR)/image.py
	$(call run,image,klayout -zz -r $(FLOW_DIR)/image.py -rd def_file=$(TOP_DIR)/5_place.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PART_LEF)" -rd png=$@)

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb $(FLOW_DIR)/image.py
	$(call run,image_final,klayout -zz -r $(FLOW_DIR)/image.py -rd def_file=$(TOP_DIR)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd png=$@)

# The whole block with the partition's cells and wires in each instance
$(TOP_DIR)/6_block.png: $(TOP_DIR)/6_final.odb $(PART_DIR)/6_final.odb $(FLOW_DIR)/image_block.py
	$(call run,image_block,klayout -zz -r $(FLOW_DIR)/image_block.py -rd part_def=$(PART_DIR)/6_final.def \
	  -rd top_def=$(TOP_DIR)/6_final.def -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd png=$@ -rd width=1600 -rd height=520)

# Hand-off views of the routed top, one corner in each session, on the
# partition's view of the same corner
TOP_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/ec_top_$(corner).lib)

$(TOP_VIEWS): $(TOP_DIR)/views/ec_top_%.lib: $(TOP_DIR)/6_final.odb $(PART_DIR)/views/ec_part_%.lib $(TOP_SDC) \
  $(FLOW_DIR)/views.tcl
	$(call run,views_$*,VIEW_CORNER=$* LIBERTY="$(subst _SS_,_$*_,$(LIBERTY))" \
	  MACRO_LIBS="$(TOP_MACRO_LIBS) $(PART_DIR)/views/ec_part_$*.lib" $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)

$(TOP_DIR)/views/ec_top.lef: $(TOP_DIR)/views/ec_top_SS.lib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: synth-part floorplan-part pdn-part scan-part place-part image-part abstract-part check-part macro-paths-part
.PHONY: stitch-part cts-part grt-part route-part eco-part final-part gds-part views-part check-scan
.PHONY: synth-top floorplan-top pdn-top power-sources-top ir-estimate-top scan-top place-top image-top
.PHONY: stitch-top cts-top grt-top route-top eco-top nets-top final-top gds-top views-top check-scan-top
.PHONY: early-views-part view-compare-part readback-top view-compare-top scan-shift mbist-chip mbist-rtl flat-timing shift-power place-power-part ir-split signoff handoff
.PHONY: ci-flow ci clean

synth-part:     $(PART_DIR)/1_synth.v
floorplan-part: $(PART_DIR)/2_floorplan.odb
pdn-part:       $(PART_DIR)/3_pdn.odb
scan-part:      $(PART_DIR)/4_scan.odb
place-part:     $(PART_DIR)/5_place.odb
image-part:     $(PART_DIR)/5_place.png
abstract-part:  $(PART_DIR)/ec_part.lef
stitch-part:    $(PART_DIR)/6_1_stitch.odb
cts-part:       $(PART_DIR)/6_2_cts.odb
grt-part:       $(PART_DIR)/6_3_grt.odb
route-part:     $(PART_DIR)/6_4_route.odb
eco-part:       $(PART_DIR)/6_5_eco.odb
final-part:     $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.png
gds-part:       $(PART_DIR)/6_final.gds
views-part:     $(PART_VIEWS) $(PART_DIR)/views/ec_part.lef

synth-top:      $(TOP_DIR)/1_synth.v
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
pdn-top:        $(TOP_DIR)/3_pdn.odb
scan-top:       $(TOP_DIR)/4_scan.odb
place-top:      $(TOP_DIR)/5_place.odb
image-top:      $(TOP_DIR)/5_place.png
stitch-top:     $(TOP_DIR)/6_1_stitch.odb
cts-top:        $(TOP_DIR)/6_2_cts.odb
grt-top:        $(TOP_DIR)/6_3_grt.odb
route-top:      $(TOP_DIR)/6_4_route.odb
eco-top:        $(TOP_DIR)/6_5_eco.odb
nets-top:       $(TOP_DIR)/6_6_nets.odb
final-top:      $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.png $(TOP_DIR)/6_block.png
gds-top:        $(TOP_DIR)/6_final.gds
views-top:      $(TOP_VIEWS) $(TOP_DIR)/views/ec_top.lef

# Worst placed paths at the partition's SRAM pins; MACRO_PATHS_DB names
# another placed database of the partition
MACRO_PATHS_DB ?= $(PART_DIR)/5_place.odb
macro-paths-part: $(MACRO_PATHS_DB)
	@mkdir -p $(BUILD)/macro_paths
	MACRO_PATHS_DB=$(MACRO_PATHS_DB) DESIGN=ec_part SDC=$(PART_SDC) MACRO_LIBS="$(PART_MACRO_LIBS)" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/macro_paths.tcl 2>&1 | tee $(BUILD)/macro_paths/ec_part.rpt

# The placed database is held to the rules, and the final one too once it
# is built, so that the utilization after the tree and repairs is read.
check-part: $(PART_DIR)/5_place.odb
	@CHECK_DB=$< TOP_DB=$(wildcard $(TOP_DIR)/2_floorplan.odb) DESIGN=ec_part \
	  $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(PART_DIR)/reports/check_floorplan.rpt
	@if [ -f $(PART_DIR)/6_final.odb ]; then \
	  echo "final stage, $(PART_DIR)/6_final.odb"; \
	  CHECK_DB=$(PART_DIR)/6_final.odb TOP_DB=$(wildcard $(TOP_DIR)/2_floorplan.odb) DESIGN=ec_part \
	    $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' \
	    | tee $(PART_DIR)/reports/check_floorplan_final.rpt; \
	fi

# ----------------------------------------------------------------------------
# Own sign-off scripts and the whole sign-off
# ----------------------------------------------------------------------------
# The partition's placement abstract and its timing model at each corner,
# under the routed views' names, so that the top's early sign-off in CI can
# read them without routing the partition
$(PART_DIR)/early_views/ec_part.lef: $(PART_DIR)/ec_part.lef
	@mkdir -p $(@D)
	@$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) VIEW_DIR=$(@D) LIBERTY="$(subst _SS_,_$(corner)_,$(LIBERTY))" \
	  $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl > $(@D)/abstract_$(corner).log 2>&1 &&) true
	cp $(PART_DIR)/ec_part.lef $@

early-views-part: $(PART_DIR)/early_views/ec_part.lef

scan-shift: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	tools/scan_shift.sh -o $(BUILD)/scan_shift $(PART_DIR)/6_final.v $(PART_DIR)/scan_chains.txt \
	  $(TOP_DIR)/6_final.v $(TOP_DIR)/scan_chains.txt

# The partition's views against its own netlist timing at each corner
view-compare-part: $(PART_VIEWS)
	tools/view_compare.py --out $(BUILD)/view_compare

# The top's views read back as a chip reads them, one corner a session
readback-top: $(TOP_VIEWS) $(TOP_DIR)/views/ec_top.lef
	@mkdir -p $(BUILD)/readback
	@for corner in SS FF; do \
	  VIEW_DIR=$(TOP_DIR)/views VIEW_CORNER=$$corner READBACK_DIR=$(BUILD)/readback \
	    $(OPENROAD_RUN) tools/readback.tcl > $(BUILD)/readback/readback_$$corner.log 2>&1; \
	  status=$$?; grep '^READBACK' $(BUILD)/readback/readback_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The top's views against flat timing of the chip's final netlists
view-compare-top: $(TOP_VIEWS) $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	tools/view_compare.py --level top --out $(BUILD)/view_compare_top

# MBIST through the TAP on the chip's final netlists, passing and with a
# stuck bit. MBIST_RUN_LENGTH replaces the expected run length of
# tests/mbist/run_length.txt.
MBIST_OPTIONS = $(if $(MBIST_RUN_LENGTH),--run-length $(MBIST_RUN_LENGTH))

mbist-chip: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	tools/mbist_chip.sh --out $(BUILD)/mbist_chip $(MBIST_OPTIONS) $(PART_DIR)/6_final.v $(TOP_DIR)/6_final.v

# The same runs on the RTL, in about a minute
mbist-rtl:
	tools/mbist_chip.sh --out $(BUILD)/mbist_rtl $(MBIST_OPTIONS) --rtl

flat-timing: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	tools/flat_timing.py --out $(BUILD)/flat_timing

shift-power: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	tools/shift_power.py --out $(BUILD)/shift_power

# Partition power at placement, TT, on the workload, with ideal clocks and
# estimated wires, for comparing placements rather than for sign-off
place-power-part: $(PART_DIR)/5_place.odb
	tools/place_power.py --db $< --out $(BUILD)/place_power $(PLACE_POWER_ARGS)

# Reads the ir results of both levels' whole sign-off runs
ir-split: shift-power
	tools/ir_split.py --power $(BUILD)/shift_power/summary.json --out $(BUILD)/ir_split

# Every level from the RTL to GDS, the sign-off command on each, then the
# project's own checks, in tools/signoff_all.sh. SIGNOFF_RECORD=--record
# writes the figures into runs/signoff.csv; "--release --record" applies the
# release bars too.
signoff:
	BUILD=$(BUILD) SIGNOFF_RECORD="$(SIGNOFF_RECORD)" tools/signoff_all.sh

# Hand-off views of both levels in one folder, with an SDC for each mode
HANDOFF_MODES := func shift capture mbist
PART_MODE_SDC := $(HANDOFF_MODES:%=$(PART_DIR)/sdc/ec_part_%.sdc)
TOP_MODE_SDC  := $(HANDOFF_MODES:%=$(TOP_DIR)/sdc/ec_top_%.sdc)

$(PART_MODE_SDC): $(PART_DIR)/sdc/ec_part_%.sdc: $(PART_DIR)/6_final.odb $(PART_SDC) $(FLOW_DIR)/write_sdc.tcl
	$(call run,sdc_$*,SIGNOFF_MODE=$* SDC_OUT=$@ $(OPENROAD_RUN) $(FLOW_DIR)/write_sdc.tcl)

$(TOP_MODE_SDC): $(TOP_DIR)/sdc/ec_top_%.sdc: $(TOP_DIR)/6_final.odb $(TOP_SDC) $(FLOW_DIR)/write_sdc.tcl
	$(call run,sdc_$*,SIGNOFF_MODE=$* SDC_OUT=$@ $(OPENROAD_RUN) $(FLOW_DIR)/write_sdc.tcl)

handoff: $(PART_MODE_SDC) $(TOP_MODE_SDC)
	tools/handoff.py --build $(BUILD) --out $(BUILD)/handoff

# The top floorplan comes first, so that the check also holds the channels
# and top macro orientations. It stands on the placement abstract, because
# CI does not route the partition.
ci-flow:
	$(MAKE) floorplan-top TOP_PART_VIEW=placed
	$(MAKE) check-part

# The README's test command
ci:
	tools/ci.sh

clean:
	rm -rf $(PART_DIR) $(TOP_DIR)
