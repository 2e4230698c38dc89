# ============================================================================
# global_route_top.tcl  Top global routing and timing on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/corners_top.tcl
load_top_corners $::env(OUT_DIR)/6_2_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set out     $::env(OUT_DIR)
set reports $out/reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Top signals reach M7, above the partitions' M6. M8 and M9 carry power only.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(ROUTE_ADJUSTMENT)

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
# The first routed top read slews up to 443 ps against the 320 ps limit on
# nets that met it here, so slew is repaired with a margin.
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100

# Hold is not repaired here. The tree step repaired it on estimated wires
# with TOP_HOLD_MARGIN, and the ECO repairs it on the extraction. At this
# step the global-route estimate of some clock leaf nets is far from the
# extraction: in the second closing run the leaf clknet_leaf_153 read
# 456.0 ps at axis_tdest[0]'s clock pin at FF here against 326.5 ps on the
# routed extraction. A hold repair here put six buffers (about 190 ps at SS)
# on the axis_tready path to that register for a hold miss that the
# extraction does not have: there, at FF, the register's own loop kept
# 72.8 ps of hold slack through three of them (about 36 ps) and the path
# from u_merger.beat_queue[1][133] 131.7 ps through all six (about 76 ps),
# and the buffers made the routed top's only setup miss.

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
