# ============================================================================
# check_scan.tcl  Scan chain trace, balance and order check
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

# ----------------------------------------------------------------------------
# Trace each chain from its output back to its input
# ----------------------------------------------------------------------------
# Buffers and inverters of repair may stand on any link. Exactly one
# lockup latch must stand between the last flop and the output.
# Repair may resize the latch or swap its Vt, so it is found by its family.
regexp {^([A-Z]+)x} $::env(LOCKUP_CELL) -> lockup_family
set chain_count $::env(SCAN_CHAINS)
array set chain_of {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set flops  {}
  set latches 0
  set reached ""
  for {set step 0} {$step < 100000} {incr step} {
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
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp "^${lockup_family}x" $master]} {
      if {[llength $flops] > 0} {
        fail "chain $chain: lockup latch [$inst getName] inside the chain"
      }
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set reached "[$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      set reached "an open input of [$inst getName]"
      break
    }
  }
  if {$reached ne "scan_in\[$chain\]"} {
    fail "chain $chain: traced back to $reached, not scan_in\[$chain\]"
  }
  if {$latches != 1} {
    fail "chain $chain: $latches lockup latches at its output"
  }
  set order [lreverse $flops]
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
  if {[llength $order] > 0 && [string match -nocase *sync* [[lindex $order end] getName]]} {
    fail "chain $chain: ends on [[lindex $order end] getName]"
  }
  set traced($chain) $order
  lappend lengths [llength $order]
  puts [format "SCAN chain %d: %d flops" $chain [llength $order]]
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
puts [format "SCAN lengths %d to %d, spread %.2f%%" $shortest $longest $spread]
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
  set flop [lindex $traced($chain) $position]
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
puts "SCAN CHECK PASS: $chain_count chains, [array size chain_of] flops"
