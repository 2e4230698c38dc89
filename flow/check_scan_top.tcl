# ============================================================================
# check_scan_top.tcl  Top scan chain trace through the partition row
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(CHECK_DB)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# Driver of a net, as an instance pin or a port
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [list port $port]
    }
  }
  return [list none ""]
}

# Clock port that reaches a pin through the tree's buffers and inverters
proc clock_root {pin} {
  set net [$pin getNet]
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind eq "none" || ![regexp {^(BUF|INV|HB)} [[[$object getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return ""
}

# Net behind buffers and inverters of repair, as a driver pin or port
proc through_buffers {net} {
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    lassign [driver_of $net] kind object
    if {$kind ne "pin" || ![regexp {^(BUF|HB|INV)} [[[$object getInst] getMaster] getName]]} {
      return [list $kind $object]
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return [list none ""]
}

proc pin_name {kind object} {
  if {$kind eq "port"} {
    return [$object getName]
  }
  return [[$object getInst] getName]/[[$object getMTerm] getName]
}

# ----------------------------------------------------------------------------
# Top chains, from the first partition's scan input back to the port
# ----------------------------------------------------------------------------
# A lockup latch must stand after the last flop and wherever the clock
# changes, clocked by the flop ahead of it, and nowhere else. Repair may
# resize the latch or swap its Vt, so it is found by its family.
regexp {^([A-Z]+)x} $::env(LOCKUP_CELL) -> lockup_family
set chain_count $::env(SCAN_CHAINS)
set clocks      $::env(TOP_SCAN_CLOCKS)
set partitions  $::env(TOP_SCAN_PARTITIONS)
set entry_inst  [$block findInst [lindex $partitions 0]]
array set chain_of {}
set lengths {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$entry_inst findITerm scan_in\[$chain\]] getNet]
  set elements {}
  set reached ""
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      set reached "an open scan input"
      break
    }
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    if {$kind eq "none"} {
      set reached "an undriven net [$net getName]"
      break
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      lappend elements [list flop $inst [clock_root [$inst findITerm CLK]]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp "^${lockup_family}x" $master]} {
      lappend elements [list latch $inst [clock_root [$inst findITerm CLK]]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set reached "[$inst getName] ($master)"
      break
    }
  }
  if {$reached ne "scan_in\[$chain\]"} {
    fail "chain $chain: traced back to $reached, not scan_in\[$chain\]"
  }

  # Walk from the input toward the partition
  set order    {}
  set previous ""
  set pending  ""
  set latches  0
  foreach element [lreverse $elements] {
    lassign $element kind inst clock
    if {$clock ni $clocks} {
      fail "chain $chain: [$inst getName] is clocked from '$clock'"
    }
    if {$kind eq "latch"} {
      if {$previous eq "" || $pending ne ""} {
        fail "chain $chain: lockup latch [$inst getName] does not follow a flop"
      } elseif {$clock ne [lindex $previous 2]} {
        fail "chain $chain: lockup latch [$inst getName] is on $clock, the flop ahead on [lindex $previous 2]"
      } elseif {[string match -nocase *sync* [[lindex $previous 1] getName]]} {
        fail "chain $chain: [[lindex $previous 1] getName] feeds a lockup latch"
      }
      set pending $element
      incr latches
      continue
    }
    if {$previous ne ""} {
      set changed [expr {$clock ne [lindex $previous 2]}]
      if {$changed && $pending eq ""} {
        fail "chain $chain: no lockup latch between [[lindex $previous 1] getName] and [$inst getName]"
      }
      if {!$changed && $pending ne ""} {
        fail "chain $chain: lockup latch [[lindex $pending 1] getName] where the clock does not change"
      }
    }
    set pending ""
    set previous $element
    lappend order $inst
  }
  if {$pending eq ""} {
    fail "chain $chain: no lockup latch between the last flop and [lindex $partitions 0]"
  } elseif {[lindex $pending 2] ne [lindex $clocks 0]} {
    fail "chain $chain: ends on [lindex $pending 2], not [lindex $clocks 0]"
  }
  incr latch_total $latches

  foreach flop $order {
    set name [$flop getName]
    if {[info exists chain_of($name)]} {
      fail "chain $chain: $name is also in chain $chain_of($name)"
    }
    set chain_of($name) $chain
    foreach pattern $::env(SCAN_SKIP) {
      if {[string match $pattern $name]} {
        fail "chain $chain: $name must not be scanned"
      }
    }
  }
  set traced($chain) $order
  lappend lengths [llength $order]
  puts [format "SCAN top chain %d: %d flops, %d lockup latches" $chain [llength $order] $latches]

  # Partition to partition, and the last partition to the port
  set links {}
  foreach from [lrange $partitions 0 end-1] to [lrange $partitions 1 end] {
    lappend links [$block findInst $from] [[[$block findInst $to] findITerm scan_in\[$chain\]] getNet]
  }
  lappend links [$block findInst [lindex $partitions end]] [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach {from net} $links {
    lassign [through_buffers $net] kind object
    set expected [$from getName]/scan_out\[$chain\]
    if {$kind ne "pin" || [pin_name $kind $object] ne $expected} {
      set seen [expr {$kind eq "none" ? "nothing" : [pin_name $kind $object]}]
      fail "chain $chain: [$net getName] is driven by $seen, not $expected"
    }
  }
}

# ----------------------------------------------------------------------------
# Coverage and balance
# ----------------------------------------------------------------------------
set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![info exists chain_of([$inst getName])]} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are in no chain"
}

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
puts [format "SCAN top lengths %d to %d, spread %.2f%%, %d lockup latches" $shortest $longest $spread $latch_total]
if {$longest == 0 || $spread > $::env(SCAN_BALANCE_PCT)} {
  fail [format "chain lengths spread %.2f%%, limit %s%%" $spread $::env(SCAN_BALANCE_PCT)]
}

# ----------------------------------------------------------------------------
# Hand-off order
# ----------------------------------------------------------------------------
set listing [open $::env(SCAN_ORDER)]
gets $listing
set listed 0
set misplaced 0
while {[gets $listing line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    fail "unparsed line in $::env(SCAN_ORDER): $line"
    continue
  }
  incr listed
  set flop ""
  if {[info exists traced($chain)]} {
    set flop [lindex $traced($chain) $position]
  }
  if {$flop eq "" || [string map {\\ ""} [$flop getName]] ne $name} {
    incr misplaced
  }
}
close $listing
if {$listed != [array size chain_of] || $misplaced > 0} {
  fail "$::env(SCAN_ORDER) lists $listed flops, $misplaced not where the chains have them"
}

foreach message $failures {
  puts "SCAN CHECK FAIL: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "SCAN CHECK PASS: $chain_count top chains, [array size chain_of] flops, $latch_total lockup latches,\
  through [llength $partitions] partitions"
