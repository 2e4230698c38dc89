# ============================================================================
# scan_stitch_top.tcl  Top scan chains behind the partitions' chains
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
load_design $::env(OUT_DIR)/5_place.odb

set block [ord::get_db_block]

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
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
  set clock [clock_root [[$inst findITerm CLK] getNet]]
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

# The flops of each clock are cut into one horizontal band a chain, with
# equal counts, northmost band first. Each clock is cut on its own because
# the cfg_clk flops sit in one cluster, and a band that only grazes it can
# take a few of its synchronizer flops and nothing else of that clock,
# which leaves a synchronizer ahead of a lockup latch. Each chain runs west
# through the north half of its band and back east through the south half,
# so that it starts toward the last partition's scan outputs, east of the
# top's logic, and ends at the logic's east side, toward the scan_out pins
# at the south centre.
set bands [lrepeat $chain_count {}]
foreach clock $clocks {
  set own   [lsort -integer -decreasing -index 2 [lsearch -all -inline -exact -index 3 $flops $clock]]
  set count [llength $own]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last  [expr {($chain + 1) * $count / $chain_count - 1}]
    lset bands $chain [concat [lindex $bands $chain] [lrange $own $first $last]]
  }
}

set chains {}
foreach band $bands {
  set band  [lsort -integer -decreasing -index 2 $band]
  set half  [expr {[llength $band] / 2}]
  set north [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -integer -increasing -index 1 [lrange $band $half end]]
  lappend chains [clear_block_ends [group_clocks [concat $north $south] $end_clock]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each chain takes over the link from the last partition's scan output to
# the scan_out port buffer, and drives that buffer through a lockup latch.
# Another latch stands wherever the chain changes clock. The partitions'
# scan inputs keep the drivers that the RTL gives them, and the last
# partition's own scan-output latch covers the step into the top chain.
set lockup_master [find_master $::env(LOCKUP_CELL)]
set exit_name     [lindex $::env(TOP_SCAN_PARTITIONS) end]
set exit_inst     [$block findInst $exit_name]
if {$exit_inst eq "NULL"} {
  utl::error FLW 66 "instance $exit_name is missing"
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port_buffer [net_driver [port_net scan_out\[$chain\]]]
  if {$port_buffer eq "" || ![regexp {^BUF} [[[$port_buffer getInst] getMaster] getName]]} {
    utl::error FLW 67 "scan_out\[$chain\] is not driven by its port buffer"
  }
  set port_buffer [$port_buffer getInst]
  set buffer_input [$port_buffer findITerm A]
  set link [$buffer_input getNet]

  set source $link
  for {set step 0} {$step < 100} {incr step} {
    set driver [net_driver $source]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set source [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || [$driver getInst] ne $exit_inst || [[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
    utl::error FLW 68 "scan_out\[$chain\] is not driven from $exit_name/scan_out\[$chain\]"
  }
  $buffer_input disconnect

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

  # The end latch holds the last bit through the high phase, so whatever
  # follows scan_out may be clocked later than the top's flops. It stands
  # at the port buffer, because scan_out is timed from it in the functional
  # modes, and the wire from the last flop is repaired instead.
  lassign [$port_buffer getLocation] latch_x latch_y
  set link [add_lockup scan_lockup_$chain $link [lindex $previous 3] $latch_x $latch_y]
  incr latch_count
  $buffer_input connect $link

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
