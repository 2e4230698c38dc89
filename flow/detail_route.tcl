# ============================================================================
# detail_route.tcl  Detailed routing of the partition
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/6_3_grt.odb

set out     $::env(OUT_DIR)
set reports $out/reports

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

detailed_route \
  -output_drc $reports/6_4_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates \
  -verbose 1

write_db $out/6_4_route.odb
