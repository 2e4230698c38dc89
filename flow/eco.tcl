# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# ECO_LOADER names the level's corner loader: load_corners for the
# partition, load_top_corners for the top with the partition's views.
source $::env(FLOW_DIR)/corners_top.tcl
$::env(ECO_LOADER) $::env(OUT_DIR)/6_4_route.odb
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

# The top's ECO also balances its clock tree on the extraction
# (eco_balance.tcl).
if {[info exists ::env(ECO_BALANCE_TOLERANCE)]} {
  source $::env(FLOW_DIR)/eco_balance.tcl
} else {
  proc balance_clocks {round} {}
  proc balance_short {} {
    return 0
  }
}

proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

proc slew_violations {} {
  sta::max_slew_violation_count
}

# Pins whose slew lies within ECO_SLEW_MARGIN percent of its limit count as
# short of the goal, since sign-off's own extraction reads slews higher
proc slew_short {} {
  expr {[sta::max_slew_check_slack_limit] < $::env(ECO_SLEW_MARGIN) / 100.0}
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# One round of repair on extracted parasitics, placement of the changed
# cells and routing of the nets around them; returns the number of cells
# that are new, resized or moved
proc repair_round {round setup_short slew_repair} {
  global block reports
  set setup_goal $::env(ECO_SETUP_MARGIN)
  set hold_goal  $::env(ECO_HOLD_MARGIN)
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  global_route -start_incremental
  balance_clocks $round

  # Slew first, with a margin for sign-off's own extraction, which read slews
  # up to 20% above the flow's on the top's long nets
  if {$slew_repair} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  }
  if {$setup_short} {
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

  # Every net on a new, resized or moved cell is routed again, and so is
  # every net on its neighbours, because the router may find no access point
  # on a neighbour's pin next to the new cell (DRT-1231) while its old wire
  # stays.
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

  global_route -end_incremental -congestion_report_file $reports/6_5_eco_congestion_$round.rpt
  if {[llength $areas] == 0} {
    return 0
  }

  # Detailed routing of the touched nets. A pin that still has no access point has its net's wire destroyed too,
  # and the router runs again. When that fails as well, every signal wire
  # is destroyed and the block is routed again from its guides.
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_thread_count $::env(ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/6_5_eco_drc_$round.rpt \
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
  return [llength $areas]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round starts from a fresh extraction of the routed database. Repair
# sizes new buffers on estimated wires, and their nets' routed parasitics
# can then leave a slew short of the goal, which the next round sees.
set setup_goal $::env(ECO_SETUP_MARGIN)
set hold_goal  $::env(ECO_HOLD_MARGIN)
set routed     $out/6_4_route.odb
for {set round 1} {1} {incr round} {
  extract_and_read $routed $out/6_5_eco_$round.spef
  lassign [worst_slacks] setup hold
  set slew_repair [slew_short]
  set unbalanced  [balance_short]
  puts [format "ECO round %d: setup %.2f ps, hold %.2f ps, %d pins over their slew limit,\
    worst slew slack %.1f%% of the limit" $round $setup $hold [slew_violations] \
    [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  if {$setup >= $setup_goal && $hold >= $hold_goal && !$slew_repair && !$unbalanced} {
    puts "ECO: goals met"
    break
  }
  if {$round > $::env(ECO_ROUNDS)} {
    puts "ECO: goals not met after $::env(ECO_ROUNDS) rounds"
    break
  }
  if {[repair_round $round [expr {$setup < $setup_goal}] $slew_repair] == 0} {
    puts "ECO: repair changed nothing in round $round, goals not met"
    break
  }
  write_db $out/6_5_eco.odb
  set routed $out/6_5_eco.odb
}

# With nothing repaired, the routed database stands as it is.
if {$routed eq "$out/6_4_route.odb"} {
  file copy -force $out/6_4_route.odb $out/6_5_eco.odb
  file mtime $out/6_5_eco.odb [clock seconds]
}
if {[info exists ::env(ECO_BALANCE_TOLERANCE)]} {
  report_balance 6_5_eco
}
report_stage 6_5_eco
