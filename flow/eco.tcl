# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(OUT_DIR)/6_4_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set block   [ord::get_db_block]
set out     $::env(OUT_DIR)
set reports $out/reports

# The routed database is extracted in a session of its own, because
# extraction drops the router's patch wires.
proc extract_and_read {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

# ----------------------------------------------------------------------------
# Extracted timing before the ECO
# ----------------------------------------------------------------------------
extract_and_read $out/6_4_route.odb $out/6_5_eco_before.spef
lassign [worst_slacks] setup_before hold_before
puts [format "ECO before: setup %.2f ps, hold %.2f ps" $setup_before $hold_before]

set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)
if {$setup_before >= $setup_goal && $hold_before >= $hold_goal} {
  puts "ECO: nothing to repair"
  file copy -force $out/6_4_route.odb $out/6_5_eco.odb
  report_stage 6_5_eco
  exit
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

if {$setup_before < $setup_goal} {
  repair_timing -setup -setup_margin $setup_goal -repair_tns 100
}
repair_timing -hold -hold_margin $hold_goal -max_buffer_percent 5

# Only new and resized cells may move, so unchanged cells are locked
# around legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    continue
  }
  if {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $state} {
    continue
  }
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed cells new, resized or moved; [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/6_5_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $reports/6_5_eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
set_thread_count $::env(THREADS)

write_db $out/6_5_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------------
extract_and_read $out/6_5_eco.odb $out/6_5_eco_after.spef
lassign [worst_slacks] setup_after hold_after
puts [format "ECO after: setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
report_stage 6_5_eco
