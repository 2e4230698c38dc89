# ============================================================================
# scan.tcl  Replacement of plain flops by mux-D scan flops
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/3_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flop replacement
# ----------------------------------------------------------------------------
# OpenDB swaps masters only between cells with the same pins, so each flop
# is rebuilt under its own name on the scan twin of its edge, drive and Vt.
# SDFH and SDFL have only QN like their plain flops, so the data sense is
# unchanged and the
# chains will invert from flop to flop. Until the chains are stitched after
# placement, SI takes the flop's own QN, so the pin is timed and carries the
# load of a short chain link.
set replaced 0
set skipped  {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend skipped $name
    continue
  }

  set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 11 "no scan twin SDF${edge}${drive}_ASAP7_75t_${vt} for $name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [[$scan findITerm QN] getNet]
  if {$output ne "NULL"} {
    [$scan findITerm SI] connect $output
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr replaced
}

global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF(H|L)QN} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts [format "SCAN replaced %d flops, skipped %d by name, %d plain flops left" \
  $replaced [llength $skipped] $plain]
foreach name $skipped {
  puts "SCAN skipped $name"
}

write_db $::env(OUT_DIR)/4_scan.odb
