# ============================================================================
# bumps_top.tcl  Bump feed points on the top's M9 straps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set pitch [expr {double($::env(TOP_BUMP_PITCH))}]
set size  [expr {double($::env(TOP_BUMP_SIZE))}]
set step  [expr {double($::env(TOP_BUMP_POINT_STEP))}]

# ----------------------------------------------------------------------------
# Bump sites
# ----------------------------------------------------------------------------
# The array is centred on the die, with every footprint inside it. VDD and
# VSS alternate along both rows and columns.
set die     [$block getDieArea]
set width   [expr {[$die dx] / $dbu}]
set height  [expr {[$die dy] / $dbu}]
set columns [expr {int(floor(($width - $size) / $pitch)) + 1}]
set rows    [expr {int(floor(($height - $size) / $pitch)) + 1}]
set x_first [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set y_first [expr {($height - ($rows - 1) * $pitch) / 2.0}]

# M9 straps by net, as {x_min y_min x_max y_max} in um
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
        [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Feed points under each footprint
# ----------------------------------------------------------------------------
# A bump feeds its rail over the whole pad, so each strap of its net under
# the pad gets a point every step along its centre line.
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x   [expr {$x_first + $column * $pitch}]
    set y   [expr {$y_first + $row * $pitch}]
    set left   [expr {$x - $size / 2.0}]
    set right  [expr {$x + $size / 2.0}]
    set bottom [expr {$y - $size / 2.0}]
    set top    [expr {$y + $size / 2.0}]

    set found 0
    foreach strap $straps($net) {
      lassign $strap x_min y_min x_max y_max
      set centre [expr {($x_min + $x_max) / 2.0}]
      if {$centre < $left || $centre > $right} {
        continue
      }
      for {set along [expr {$bottom + $step / 2.0}]} {$along < $top} {set along [expr {$along + $step}]} {
        if {$along >= $y_min && $along <= $y_max} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $centre $along]
          incr found
        }
      }
    }
    if {$found == 0} {
      utl::error FLW 50 [format "no %s strap on M9 under the bump at %.1f, %.1f um" $net $x $y]
    }
    incr bumps($net)
  }
}

# ----------------------------------------------------------------------------
# Sign-off sources
# ----------------------------------------------------------------------------
set file [open $::env(BUMP_FILE) w]
puts $file "# [string repeat = 76]"
puts $file "# [file tail $::env(BUMP_FILE)]  Bump feed points, written by flow/bumps_top.tcl"
puts $file "# [string repeat = 76]"
puts $file [format "# %d x %d bumps on a %.0f um pitch, %.0f um pads, from %s" \
  $columns $rows $pitch $size [file tail $::env(CHECK_DB)]]
puts $file "\[power.sources\]"
foreach net {VDD VSS} {
  puts $file "$net = \["
  puts $file "  [join $points($net) ",\n  "],"
  puts $file "\]"
}
close $file

puts [format "BUMPS %d x %d sites, VDD %d bumps %d points, VSS %d bumps %d points" $columns $rows \
  $bumps(VDD) [llength $points(VDD)] $bumps(VSS) [llength $points(VSS)]]
