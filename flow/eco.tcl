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

  # The ports' reference pins are chosen from extracted latencies, and the
  # SPEF is read again after the loads that the constraints set.
  read_constraints $::env(SDC)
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
  file mtime $out/6_5_eco.odb [clock seconds]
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
# around legalization. The moved cells keep a site free on each side,
# because a new cell that abuts a flop can leave the flop's pins without a
# router access point (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend padded [get_cells $name]
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}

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

# Every net on a new, resized or moved cell is routed again, and so is every
# net on its neighbours, because the router may find no access point on a
# neighbour's pin next to the new cell (DRT-1231) while its old wire stays.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set reach   [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set touched [dict create]
set areas   {}
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $state} {
    continue
  }
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set nearby 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr nearby
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [dict values $touched]
puts "ECO: [llength $areas] cells new, resized or moved, $nearby cells within reach; [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/6_5_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------
# A pin that still has no access point has its net's wire destroyed too,
# and the router runs again. When that fails as well, every signal wire is
# destroyed and the block is routed again from its guides.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/6_5_eco_drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "ECO routing failed: $message"
  }
  if {$attempt == 2} {
    set signal_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        lappend signal_nets $net
      }
    }
    destroy_wires $signal_nets
    puts "ECO: routing attempt 2 stopped again; every signal net is routed again"
    continue
  }
  set nets {}
  foreach {line pin_name} $pins {
    set pin [$block findITerm $pin_name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm [string map {\\ ""} $pin_name]]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "ECO routing failed on $pin_name, which names no connected pin"
    }
    lappend nets [$pin getNet]
  }
  destroy_wires $nets
  puts "ECO: routing attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; their nets are routed again"
}
set_thread_count $::env(THREADS)

write_db $out/6_5_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------------
extract_and_read $out/6_5_eco.odb $out/6_5_eco_after.spef
lassign [worst_slacks] setup_after hold_after
puts [format "ECO after: setup %.2f ps, hold %.2f ps" $setup_after $hold_after]
report_stage 6_5_eco
