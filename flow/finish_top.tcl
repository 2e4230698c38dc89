# ============================================================================
# finish_top.tcl  Top fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/corners_top.tcl
load_top_corners $::env(OUT_DIR)/6_6_nets.odb

set out     $::env(OUT_DIR)
set reports $out/reports

# ----------------------------------------------------------------------------
# Cells moved and nets routed again
# ----------------------------------------------------------------------------
# A marker that the router leaves through every ECO route, because the ECOs
# route only the nets that they touch, fails sign-off's routing check.
# FINAL_REROUTE_NETS (the top's TOP_FINAL_REROUTE_NETS) names the signal nets
# of such markers on this layout, and their wires are routed again from new
# guides, as in the partition's final stage (finish.tcl).
# Where the marker is one of pin access, routing the net again leaves it, and
# FINAL_MOVES (the top's TOP_FINAL_MOVES) moves the cell instead: pairs of a
# pattern that matches one instance's name and a shift in um along its row.
# Only the moved cells are legalized, and the nets on them and on every cell
# within 2 um of their old and new places are routed again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moves [expr {[info exists ::env(FINAL_MOVES)] ? $::env(FINAL_MOVES) : ""}]
if {[llength $moves] % 2 != 0} {
  error "FINAL_MOVES: '$moves' is not a list of pattern and shift pairs"
}
set latch_buffer [expr {[info exists ::env(FINAL_LATCH_BUFFER)] ? $::env(FINAL_LATCH_BUFFER) : ""}]
if {$::env(FINAL_REROUTE_NETS) ne "" || $moves ne "" || $latch_buffer ne ""} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  global_route -start_incremental
  set touched {}
  foreach name $::env(FINAL_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      error "FINAL_REROUTE_NETS: $name is not a signal net of this layout"
    }
    dict set touched $name $net
  }

  set moved {}
  set areas {}
  foreach {pattern shift} $moves {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      error "FINAL_MOVES: '$pattern' matches [llength $found] instances, not one"
    }
    if {![string is double -strict $shift]} {
      error "FINAL_MOVES: shift '$shift' of '$pattern' is not a number"
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$inst getBBox]
    lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($shift * $dbu)}] $y
    lappend moved $inst
  }

  # The end latches' own clock buffer
  # 6_6_nets moves the top chains' end latches from their leaf onto the net
  # that drives the leaf buffers, for the port skew. On the layout of the RTL
  # repairs that net's driver stood 30 um from the latches, with 12 leaf
  # buffers and a clock load buffer besides, and sign-off read 69.0 ps at the
  # latches' clock pins at TT against its limit of 60 ps. FINAL_LATCH_BUFFER
  # (the top's TOP_FINAL_LATCH_BUFFER) names a buffer that is put among the
  # latches, on that net, to drive them alone. The latches then close one
  # buffer later, which takes from their hold and brings them nearer the
  # port registers' mean; the final reports show both.
  if {$latch_buffer ne ""} {
    set latch_pins [get_pins -quiet scan_lockup_?/CLK]
    if {[llength $latch_pins] == 0} {
      error "FINAL_LATCH_BUFFER: no end latch scan_lockup_?/CLK on this layout"
    }
    set latch_nets [lsort -unique [lmap pin $latch_pins {
      [[$block findITerm [get_full_name $pin]] getNet] getName
    }]]
    if {[llength $latch_nets] != 1} {
      error "FINAL_LATCH_BUFFER: the end latches are on [llength $latch_nets] clock nets, not one"
    }
    set sx 0.0
    set sy 0.0
    foreach pin $latch_pins {
      set box [[$block findITerm [get_full_name $pin]] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sx / [llength $latch_pins] / $dbu}]
    set y [expr {$sy / [llength $latch_pins] / $dbu}]
    insert_buffer -buffer_cell $latch_buffer -load_pins $latch_pins -location [list $x $y] \
      -buffer_name latch_clock_ -net_name latch_clock_net_
    set cells [get_full_name [get_cells -quiet latch_clock_*]]
    if {[llength $cells] != 1} {
      error "FINAL_LATCH_BUFFER: no single buffer named latch_clock_*: $cells"
    }
    set inst [$block findInst [lindex $cells 0]]
    set net  [[$inst findITerm Y] getNet]
    $net setSigType CLOCK
    set_placement_padding -instances [get_cells [lindex $cells 0]] -left 1 -right 1
    dict set touched [lindex $latch_nets 0] [$block findNet [lindex $latch_nets 0]]
    dict set touched [$net getName] $net
    puts [format "6_final: %s (%s) drives %d end latches from %s, placed at %.3f %.3f" \
      [$inst getName] $latch_buffer [llength $latch_pins] [lindex $latch_nets 0] $x $y]
    lappend moved $inst
  }

  if {[llength $moved] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set reach [expr {round(2.0 * $dbu)}]
    foreach inst $moved {
      set box [$inst getBBox]
      puts [format "6_final: %s moved to %.3f %.3f" [$inst getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      set x0 [expr {$x0 - $reach}]
      set y0 [expr {$y0 - $reach}]
      set x1 [expr {$x1 + $reach}]
      set y1 [expr {$y1 + $reach}]
      foreach inst [$block getInsts] {
        set near [$inst getBBox]
        if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
          }
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "6_final: [llength $moved] cells moved, [dict size $touched] nets routed again"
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
