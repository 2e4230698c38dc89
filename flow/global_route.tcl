# ============================================================================
# global_route.tcl  Global routing and timing on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(OUT_DIR)/6_2_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set out     $::env(OUT_DIR)
set reports $out/reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $reports/6_3_congestion.rpt -verbose
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this only confirms it.
check_antennas -report_file $reports/6_3_antenna.rpt

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# Only the nets that legalization touched are routed again.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_3_congestion_repair.rpt
estimate_parasitics -global_routing

write_db $out/6_3_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_3_grt
