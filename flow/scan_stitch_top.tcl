# ============================================================================
# scan_stitch_top.tcl  Top scan chains ahead of the partitions' chains
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/5_place.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "cell $name is not in the kit views"
  }
  return $master
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 61 "port $name is missing"
  }
  return [$port getNet]
}

proc port_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Clock port that reaches a pin through buffers and inverters only
proc clock_root {pin} {
  set net [$pin getNet]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by location and clock
# ----------------------------------------------------------------------------
set clocks    $::env(TOP_SCAN_CLOCKS)
set end_clock [lindex $clocks 0]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern [$inst getName]]} {
      utl::error FLW 62 "[$inst getName] is a scan flop but must stay out of the chains"
    }
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    utl::error FLW 63 "[$inst getName] is clocked from '$clock', not from one of $clocks"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
}
set chain_count $::env(SCAN_CHAINS)
set flop_count  [llength $flops]
if {$flop_count < 2 * $chain_count} {
  utl::error FLW 64 "only $flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops are cut into one vertical stripe a chain, with equal counts.
# Each chain runs north through the east half of its stripe and back south
# through the west half, so that it ends toward the first partition's scan
# pins at the west.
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

# Flops of the second clock are kept together, so a chain changes clock at
# most twice. They go in where the walk first meets one of them, but never
# at either end, because the chain starts and ends on the partitions' clock.
proc group_clocks {ordered end_clock} {
  set own   {}
  set other {}
  set entry -1
  foreach member $ordered {
    if {[lindex $member 3] eq $end_clock} {
      lappend own $member
    } else {
      if {$entry < 0} {
        set entry [llength $own]
      }
      lappend other $member
    }
  }
  if {[llength $other] == 0} {
    return $ordered
  }
  if {[llength $own] < 2} {
    utl::error FLW 65 "a chain holds [llength $own] flops of $end_clock, too few to start and end on"
  }
  set entry [expr {min(max($entry, 1), [llength $own] - 1)}]
  concat [lrange $own 0 [expr {$entry - 1}]] $other [lrange $own $entry end]
}

# No clock block ends on a synchronizer flop, because its output would then
# also feed a lockup latch. Such a flop trades places with the nearest
# earlier flop of its block that is not one.
proc clear_block_ends {ordered} {
  set count [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set clock [lindex $ordered $index 3]
    set next  [expr {$index + 1 < $count ? [lindex $ordered [expr {$index + 1}] 3] : ""}]
    if {$clock eq $next || ![string match -nocase *sync* [[lindex $ordered $index 0] getName]]} {
      continue
    }
    for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
      if {[lindex $ordered $earlier 3] ne $clock} {
        break
      }
      if {![string match -nocase *sync* [[lindex $ordered $earlier 0] getName]]} {
        set swap [lindex $ordered $earlier]
        lset ordered $earlier [lindex $ordered $index]
        lset ordered $index $swap
        break
      }
    }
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
  set east   [serpentine [lrange $stripe $half end] $band 1]
  set west   [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 0]
  lappend chains [clear_block_ends [group_clocks [concat $east $west] $end_clock]]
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
# Each chain takes over the link from its scan input to the first
# partition, and ends on that partition's scan input through a lockup
# latch. Another latch stands wherever the chain changes clock.
set lockup_master [find_master $::env(LOCKUP_CELL)]
set entry_inst    [$block findInst $::env(TOP_SCAN_ENTRY)]
if {$entry_inst eq "NULL"} {
  utl::error FLW 66 "instance $::env(TOP_SCAN_ENTRY) is missing"
}

proc add_lockup {name link clock x y} {
  set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $link
  [$latch findITerm CLK] connect [port_net $clock]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  [$latch findITerm Q] connect $output
  return $output
}

set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %s" chain position instance]

set latch_count 0
foreach chain $input_order members $chains {
  set entry_pin [$entry_inst findITerm scan_in\[$chain\]]
  set link [$entry_pin getNet]
  if {$link eq "NULL"} {
    utl::error FLW 67 "$::env(TOP_SCAN_ENTRY)/scan_in\[$chain\] has no net"
  }
  $entry_pin disconnect

  set position 0
  set changes  0
  set previous ""
  foreach member $members {
    lassign $member flop x y clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      lassign [[lindex $previous 0] getLocation] latch_x latch_y
      set link [add_lockup scan_lockup_${chain}_$changes $link [lindex $previous 3] $latch_x $latch_y]
      incr changes
      incr latch_count
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$position]
      [$flop findITerm QN] connect $link
    }
    puts $report [format "%-6d %-9d %s" $chain $position [string map {\\ ""} [$flop getName]]]
    set previous $member
    incr position
  }

  # The end latch holds the last bit through the high phase, so the
  # partition's flops can be clocked later than the top's without a hold
  # miss. It stands at the partition's pin, because the partition's model
  # gives its scan input no slew limit and repair would leave a long wire
  # from the latch unbuffered. The wire to the latch is repaired instead.
  set box [$entry_pin getBBox]
  set latch_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set latch_y [expr {[$box yMin] - 2 * $band}]
  set link [add_lockup scan_lockup_$chain $link [lindex $previous 3] $latch_x $latch_y]
  incr latch_count
  $entry_pin connect $link

  set counts {}
  foreach clock $clocks {
    lappend counts $clock [llength [lsearch -all -index 3 $members $clock]]
  }
  puts [format "SCAN chain %d: %d flops (%s), %d clock changes, first %s, last %s" $chain \
    [llength $members] $counts $changes [[lindex $members 0 0] getName] [[lindex $previous 0] getName]]
}
close $report
puts "SCAN $latch_count lockup latches"

global_connect

# ----------------------------------------------------------------------------
# Legalization and checks
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

read_constraints $::env(SDC)
check_constraints stitch

write_db $::env(OUT_DIR)/6_1_stitch.odb
