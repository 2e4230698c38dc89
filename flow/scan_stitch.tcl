# ============================================================================
# scan_stitch.tcl  Placement-ordered scan chains with lockup latches
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/5_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 20 "cell $name is not in the kit views"
  }
  return $master
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 21 "port $name is missing"
  }
  return [$port getNet]
}

proc port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern [$inst getName]]} {
      utl::error FLW 22 "[$inst getName] is a scan flop but must stay out of the chains"
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set chain_count $::env(SCAN_CHAINS)
set flop_count  [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 23 "only $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut into one vertical stripe a chain, with equal counts.
# Each chain runs north through the west half of its stripe and back south
# through the east half, in bands walked alternately east and west, so that
# both of its ends lie near the scan pins on the south edge.
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

proc serpentine {members band northward} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    if {!$northward} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $along $member]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set by_x  [lsort -integer -index 1 $flops]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last   [expr {($chain + 1) * $flop_count / $chain_count}]
  set stripe [lrange $by_x $first [expr {$last - 1}]]
  set half   [expr {[llength $stripe] / 2}]
  set west   [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]
  set east   [serpentine [lrange $stripe $half end] $band 0]
  lappend chains [concat $west $east]
  set first $last
}

# Stripes are handed to the scan inputs in order of their pins' x.
set inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend inputs [list $chain [port_x scan_in\[$chain\]]]
}
set input_order {}
foreach entry [lsort -integer -index 1 $inputs] {
  lappend input_order [lindex $entry 0]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set buffer_master [find_master [lindex $::env(BUFFER_CELL) 0]]
set lockup_master [find_master $::env(LOCKUP_CELL)]
set clock_net     [port_net core_clk]

set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %s" chain position instance]

foreach chain $input_order members $chains {
  set flop_list {}
  foreach member $members {
    lappend flop_list [lindex $member 0]
  }

  # Scan input buffer at the pin
  set input_net [port_net scan_in\[$chain\]]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  $buffer setLocation [port_x scan_in\[$chain\]] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set link [odb::dbNet_create $block scan_in_link_$chain]
  [$buffer findITerm Y] connect $link

  # Flop to flop through QN, so the chain inverts at every flop
  set position 0
  foreach flop $flop_list {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$position]
      [$flop findITerm QN] connect $link
    }
    puts $report [format "%-6d %-9d %s" $chain $position [string map {\\ ""} [$flop getName]]]
    incr position
  }

  # The lockup latch holds the last bit through the low phase, so the
  # next chain segment at the top can be clocked later without a hold miss.
  set output_net [port_net scan_out\[$chain\]]
  set driver ""
  foreach pin [$output_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    utl::error FLW 24 "scan_out\[$chain\] is not driven by its port buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  foreach pin [$tie_net getITerms] {
    set tie [$pin getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  lassign [$driver getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $link
  [$latch findITerm CLK] connect $clock_net
  set latch_net [odb::dbNet_create $block scan_lockup_out_$chain]
  [$latch findITerm Q] connect $latch_net
  [$driver findITerm A] connect $latch_net

  puts [format "SCAN chain %d: %d flops, first %s, last %s" $chain [llength $flop_list] \
    [[lindex $flop_list 0] getName] [[lindex $flop_list end] getName]]
}
close $report

global_connect

# ----------------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

read_constraints $::env(SDC)
check_constraints stitch

write_db $::env(OUT_DIR)/6_1_stitch.odb
