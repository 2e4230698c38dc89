# ============================================================================
# write_sdc.tcl  Flat SDC of one mode for hand-off
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/6_final.odb

# The routed block's clocks are propagated, as in sign-off.
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
