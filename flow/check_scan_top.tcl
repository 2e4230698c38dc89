# ============================================================================
# check_scan_top.tcl  Chip scan chain trace from scan_in to scan_out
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
# Chip chains
# ----------------------------------------------------------------------------
# Chain i must run from scan_in[i] through partition chain i of each
# partition in turn, with no top cell but buffers between them, and then
# through top chain i to scan_out[i]. A top lockup latch must stand after
# the last flop and wherever the clock changes, clocked by the flop ahead
# of it, and nowhere else. Repair may resize the latch or swap its Vt, so
# it is found by its family.
regexp {^([A-Z]+)x} $::env(LOCKUP_CELL) -> lockup_family
set chain_count $::env(SCAN_CHAINS)
set clocks      $::env(TOP_SCAN_CLOCKS)
set partitions  $::env(TOP_SCAN_PARTITIONS)
foreach name $partitions {
  if {[$block findInst $name] eq "NULL"} {
    puts "SCAN CHECK FAIL: instance $name is missing"
    exit 1
  }
}
set exit_inst   [$block findInst [lindex $partitions end]]
array set chain_of {}
set lengths {}
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [list port scan_in\[$chain\]]
  foreach name $partitions {
    set inst [$block findInst $name]
    set net  [[$inst findITerm scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name/scan_in\[$chain\] is open"
    } else {
      lassign [through_buffers $net] kind object
      set seen [expr {$kind eq "none" ? "nothing" : [pin_name $kind $object]}]
      if {$kind ne [lindex $expected 0] || $seen ne [lindex $expected 1]} {
        fail "chain $chain: $name/scan_in\[$chain\] is driven by $seen, not [lindex $expected 1]"
      }
    }
    set expected [list pin $name/scan_out\[$chain\]]
  }

  # Top chain, from the port back to the last partition
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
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
      set reached [pin_name pin $object]
      break
    }
  }
  set entry [lindex $partitions end]/scan_out\[$chain\]
  if {$reached ne $entry} {
    fail "chain $chain: scan_out\[$chain\] traced back to $reached, not $entry"
  }

  # Walk from the last partition toward the port. The partition's own
  # latch closes its chain on the first clock.
  set order    {}
  set previous [list partition $exit_inst [lindex $clocks 0]]
  set pending  ""
  set latches  0
  foreach element [lreverse $elements] {
    lassign $element kind inst clock
    if {$clock ni $clocks} {
      fail "chain $chain: [$inst getName] is clocked from '$clock'"
    }
    if {$kind eq "latch"} {
      if {[lindex $previous 0] ne "flop" || $pending ne ""} {
        fail "chain $chain: lockup latch [$inst getName] does not follow a top flop"
      } elseif {$clock ne [lindex $previous 2]} {
        fail "chain $chain: lockup latch [$inst getName] is on $clock, the flop ahead on [lindex $previous 2]"
      } elseif {[string match -nocase *sync* [[lindex $previous 1] getName]]} {
        fail "chain $chain: [[lindex $previous 1] getName] feeds a lockup latch"
      }
      set pending $element
      incr latches
      continue
    }
    set changed [expr {$clock ne [lindex $previous 2]}]
    if {$changed && $pending eq ""} {
      fail "chain $chain: no lockup latch between [[lindex $previous 1] getName] and [$inst getName]"
    }
    if {!$changed && $pending ne ""} {
      fail "chain $chain: lockup latch [[lindex $pending 1] getName] where the clock does not change"
    }
    set pending ""
    set previous $element
    lappend order $inst
  }
  if {[llength $order] == 0} {
    fail "chain $chain: no top flop between $entry and scan_out\[$chain\]"
  } elseif {$pending eq ""} {
    fail "chain $chain: no lockup latch between the last flop and scan_out\[$chain\]"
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
  puts [format "SCAN chain %d: scan_in, %s, top chain of %d flops and %d lockup latches, scan_out" $chain \
    [join $partitions ", "] [llength $order] $latches]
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
if {[gets $listing header] < 0 || [regexp -all -inline {\S+} $header] ne {chain position instance}} {
  fail "$::env(SCAN_ORDER) does not start with the header 'chain position instance'"
}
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
puts "SCAN CHECK PASS: $chain_count chains from scan_in through [llength $partitions] partitions and\
  [array size chain_of] top flops to scan_out, $latch_total top lockup latches"
