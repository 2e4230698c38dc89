# ============================================================================
# finish_top.tcl  Top fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/corners_top.tcl
load_top_corners $::env(OUT_DIR)/6_6_nets.odb

set out     $::env(OUT_DIR)
set reports $out/reports

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------
# A marker that the router leaves through every ECO route, because the ECOs
# route only the nets that they touch, fails sign-off's routing check.
# FINAL_REROUTE_NETS (the top's TOP_FINAL_REROUTE_NETS) names the signal nets
# of such markers on this layout, and their wires are routed again from new
# guides, as in the partition's final stage (finish.tcl).
if {$::env(FINAL_REROUTE_NETS) ne ""} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  global_route -start_incremental
  foreach name $::env(FINAL_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      error "FINAL_REROUTE_NETS: $name is not a signal net of this layout"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/6_final_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set_thread_count $::env(THREADS)
}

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
