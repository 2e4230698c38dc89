# ============================================================================
# cts_top.tcl  Top clock trees balanced with the partitions' latency
# ============================================================================

source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
load_top_corners $::env(OUT_DIR)/6_1_stitch.odb
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set block   [ord::get_db_block]
set dbu     [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out     $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and partitions on one macro tree, and clocked
# a top SRAM well ahead of the registers. The SRAM clock pins are taken off
# here and hung on the register tree after it is built (sram_clocks.tcl).
# The partitions stay on as macro sinks, with the insertion delay of their
# timing views.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach pin [$clock_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(TOP_HARD_BLOCKS)} {
    lappend sram_clocks $pin
  }
}
foreach pin $sram_clocks {
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the trees are
# routed mostly on M5 at about 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Without non-default rules, because repair after the tree has stopped on
# them (ODB-0445) and global routing of repaired clock nets too (GRT-0183).
clock_tree_synthesis \
  -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable \
  -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clock pins on leaf buffers of their own
# ----------------------------------------------------------------------------
hang_sram_clocks $sram_clocks [register_leaves core_clk]

# ----------------------------------------------------------------------------
# Balance of the partitions and the register tree
# ----------------------------------------------------------------------------
# The tree builder reaches the inner partitions' pins about 60 ps before
# the outer ones. Clock buffers at the early pins bring them within the
# tolerance of the latest, so that the pass-through bus between neighbours
# sees only the trees' variation. The register tree is then delayed at its
# root until the top's registers sit at the partitions' flops, the pin
# arrival plus the insertion delay of the timing view.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# Long clock wires are repaired first, as they move the outer pins most.
repair_clock_nets
estimate_parasitics -placement

set pad_buffer [lindex $::env(CLOCK_BUFFERS) 0]
set tolerance  $::env(TOP_CLOCK_PAD_TOLERANCE)
set padding    0

proc pad_clock {pin} {
  global padding pad_buffer dbu
  set inst  [[ord::get_db_block] findInst [file dirname $pin]]
  set box   [[$inst findITerm [file tail $pin]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / $dbu - 2.0}]
  insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name clock_pad_$padding -net_name clock_pad_net
  incr padding
  estimate_parasitics -placement
}

proc pin_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Every partition pin first gets a clock buffer of its own beside it, as
# the outer pins are otherwise reached over a long wire with slow edges.
set partitions [partition_clocks]
foreach entry $partitions {
  pad_clock [lindex $entry 1]
}
set latest [tcl::mathfunc::max {*}[lmap entry $partitions {pin_arrival [lindex $entry 1]}]]
foreach entry $partitions {
  set pin [lindex $entry 1]
  for {set round 0} {$round < 8 && $latest - [pin_arrival $pin] > $tolerance} {incr round} {
    puts [format "CTS %s at %.1f ps, %.1f ps before the latest, padded" $pin [pin_arrival $pin] \
      [expr {$latest - [pin_arrival $pin]}]]
    pad_clock $pin
  }
}

set register_root clkbuf_regs_0_core_clk/A
if {[get_pins -quiet $register_root] eq ""} {
  utl::error FLW 72 "the register tree has no root $register_root"
}
for {set round 0} {$round < 8} {incr round} {
  set flops [mean [lmap entry $partitions {expr {[pin_arrival [lindex $entry 1]] + [lindex $entry 2]}}]]
  set top   [mean [top_clock_arrivals]]
  puts [format "CTS partition flops at %.1f ps, top registers at %.1f ps" $flops $top]
  if {$flops - $top <= $tolerance} {
    break
  }
  pad_clock $register_root
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree is balanced.
read_constraints $::env(SDC)
estimate_parasitics -placement

repair_design
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 30

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Distant clock sinks
# ----------------------------------------------------------------------------
# Repair moves some registers far from the leaf that the tree builder gave
# them, and the long leaf wire slows their clock edge past the sign-off
# limit. Each such sink gets a clock buffer of its own beside it.
set distant {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal] || !([$master isSequential] || [$master isBlock]) ||
        [string match clkload* [[$pin getInst] getName]]} {
      continue
    }
    set box [$pin getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $::env(TOP_CLOCK_LEAF_SPAN) * $dbu} {
      lappend distant [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
  }
}
foreach pin $distant {
  pad_clock $pin
  puts "CTS $pin given a clock buffer of its own"
}
if {[llength $distant] > 0} {
  detailed_placement
  check_placement -verbose
}
estimate_parasitics -placement

write_db $out/6_2_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_2_cts
report_balance 6_2_cts
