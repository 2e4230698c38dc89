# ============================================================================
# finish_top.tcl  Top fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/corners_top.tcl
load_top_corners $::env(OUT_DIR)/6_6_nets.odb

set out     $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db  $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/6_final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. Each corner reads the SPEF
# itself, or the fast corner keeps estimated parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef

# The ports' reference pins are chosen from extracted latencies, and the
# SPEF is read again after the loads that the constraints set.
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_final
report_balance 6_final
