# ============================================================================
# check_floorplan.tcl  Placed partition held to the floorplan rules
# ============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

set core [$block getCoreArea]
set die  [$block getDieArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Until the clock tree is built, the buffer reserve that sized the core
# counts toward utilization, because the tree and hold buffers still come.
# Filler cells never count.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set tree_built 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]]} {
    set tree_built 1
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
set placed    [expr {100.0 * $cell_area / $free_area}]
if {$tree_built} {
  set util $placed
} else {
  set util [expr {100.0 * ($cell_area + $::env(BUFFER_RESERVE) * ($cell_area - $tap_area)) / $free_area}]
}
set target $::env(CORE_UTIL_PCT)
result utilization [expr {abs($util - $target) <= 2.0}] \
  [format "%.1f%% (target %s%% +- 2), placed cells %.1f%%, cells %.0f um2, core %.0f um2, macros %.0f um2" \
    $util $target $placed $cell_area $core_area $macro_area]

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
set problems {}
set row [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set m4_grid     [$block findTrackGrid [$tech findLayer M4]]
set m4_origin   [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step     [lindex [$m4_grid getGridPatternY 0] 2]

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems "$name off the site grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      lappend problems "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macro_legality [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $macros] macros inside the core, apart, on grid"}]

# ----------------------------------------------------------------------------
# Orientation and mirrored pairs
# ----------------------------------------------------------------------------
set rotated {}
foreach inst [$block getInsts] {
  if {[$inst getOrient] ni {R0 MY R180 MX}} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {[llength $rotated] == 0}] \
  [expr {[llength $rotated] ? [join [lrange $rotated 0 4] "; "] : "every instance N, FN, S or FS"}]

# A fakeram has its pins on the west edge of its master, so R0 and MX face
# west and MY and R180 face east.
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
proc role {unit} {
  foreach inst $::macros {
    if {[string match "*${unit}*" [$inst getName]]} {
      return $inst
    }
  }
  return {}
}
set pair_problems {}
foreach {west east} {hdr_fifo coef_buf nbr_row ctx_store} {
  set west_inst [role $west]
  set east_inst [role $east]
  if {$west_inst eq "" || $east_inst eq ""} {
    lappend pair_problems "$west or $east missing"
    continue
  }
  if {[pin_side $west_inst] ne "east" || [pin_side $east_inst] ne "west" ||
      [[$west_inst getBBox] xMax] >= [[$east_inst getBBox] xMin]} {
    lappend pair_problems "$west ([$west_inst getOrient]) and $east ([$east_inst getOrient]) do not face one channel"
  }
}
set row_problems {}
set macro_grid 2160
foreach inst $macros {
  if {[$core yMax] - [[$inst getBBox] yMax] >= $macro_grid} {
    lappend row_problems "[$inst getName] not on the north edge"
  }
}
set order {}
foreach unit {hdr_fifo coef_buf nbr_row ctx_store out_fifo} {
  set inst [role $unit]
  if {$inst ne ""} {
    lappend order [list $unit [[$inst getBBox] xMin]]
  }
}
set order [lmap item [lsort -integer -index 1 $order] {lindex $item 0}]
if {$order ne {hdr_fifo coef_buf nbr_row ctx_store out_fifo}} {
  lappend row_problems "west to east order is $order"
}
set all_problems [concat $pair_problems $row_problems]
result macro_row [expr {[llength $all_problems] == 0}] \
  [expr {[llength $all_problems] ? [join $all_problems "; "] : "north row, each pair faces one channel"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMax] > $x0 && [$rb xMin] < $x1 && [$rb yMax] > $y0 && [$rb yMin] < $y1} {
      lappend intruders "row [$row getName] under [$inst getName]"
    }
  }
  foreach cell $cells {
    set cb [$cell getBBox]
    if {[$cell isPlaced] && [$cb xMax] > $x0 && [$cb xMin] < $x1 && [$cb yMax] > $y0 && [$cb yMin] < $y1} {
      lappend intruders "[$cell getName] within the halo of [$inst getName]"
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders]: [join [lrange $intruders 0 2] {; }]" : "no row or cell within $::env(MACRO_HALO) um of a macro"}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set third  [expr {($die_x1 - $die_x0) / 3.0}]
set misplaced {}
set heights {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[regexp {^me_in_(.*)$} $name -> bit]} {
    set side [expr {[$box xMin] == $die_x0 ? "ok" : "not west"}]
    dict set heights $bit in $cy
  } elseif {[regexp {^me_out_(.*)$} $name -> bit]} {
    set side [expr {[$box xMax] == $die_x1 ? "ok" : "not east"}]
    dict set heights $bit out $cy
  } elseif {[$box yMin] != $die_y0} {
    set side "not south"
  } elseif {[string match qz_* $name]} {
    set side [expr {$cx <= $die_x0 + $third ? "ok" : "not in the west third"}]
  } elseif {[string match bs_* $name]} {
    set side [expr {$cx >= $die_x1 - $third ? "ok" : "not in the east third"}]
  } elseif {$name eq "core_clk"} {
    set side [expr {abs($cx - ($die_x0 + $die_x1) / 2.0) <= $dbu ? "ok" : "not at the centre"}]
  } else {
    # The thirds' boundaries count as inside, as for the outer thirds and
    # in the placer's regions
    set side [expr {$cx >= $die_x0 + $third && $cx <= $die_x1 - $third ? "ok" : "not in the middle third"}]
  }
  if {$side ne "ok"} {
    lappend misplaced "$name $side"
  }
}
dict for {bit sides} $heights {
  if {![dict exists $sides in] || ![dict exists $sides out] || [dict get $sides in] != [dict get $sides out]} {
    lappend misplaced "me_in_$bit and me_out_$bit at different heights"
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : "$signal_pins signal pins on their edges"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
set high {}
if {[$block getMaxRoutingLayer] > $top_layer} {
  lappend high "signal routing up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
  # Routed wires, once the database holds them
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_layer} {
          lappend high "[$net getName] routed on [$layer getName]"
          break
        }
      }
    }
  }
}
result routing_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? [join [lrange $high 0 4] "; "] : "pins, straps and routing up to $::env(MAX_LAYER)"}]

# ----------------------------------------------------------------------------
# Top-level channels
# ----------------------------------------------------------------------------
if {$::env(TOP_DB) ne ""} {
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $::env(TOP_DB)
  set top_block [[$top_db getChip] getBlock]
  set partitions {}
  set top_rotated {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DESIGN)} {
      lappend partitions [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
      lappend top_rotated "[$inst getName] [$inst getOrient]"
    }
  }
  set partitions [lsort -integer -index 1 $partitions]
  set widths {}
  set too_wide {}
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set gap [expr {([lindex $partitions $i 1] - [lindex $partitions [expr {$i - 1}] 2]) / $dbu}]
    lappend widths [format %.2f $gap]
    if {$gap > $::env(TOP_CHANNEL_MAX) || $gap < 0} {
      lappend too_wide "[lindex $partitions $i 0] channel [format %.2f $gap] um"
    }
  }
  result top_channels [expr {[llength $partitions] == 4 && [llength $too_wide] == 0}] \
    "[llength $partitions] partitions, channels $widths um (at most $::env(TOP_CHANNEL_MAX))"
  result top_orientation [expr {[llength $top_rotated] == 0}] \
    [expr {[llength $top_rotated] ? [join [lrange $top_rotated 0 4] "; "] : "every top instance N, FN, S or FS"}]
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures rule(s)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
