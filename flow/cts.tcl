# ============================================================================
# cts.tcl  Clock tree and timing repair at both corners
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
load_corners $::env(OUT_DIR)/6_1_stitch.odb
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set block [ord::get_db_block]
set out   $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, and hold repair then pays for the difference. The SRAM
# clock pins are taken off core_clk here and hung on the register tree.
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend macro_clocks $pin
  }
}
foreach pin $macro_clocks {
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# mostly on M5 at about 19.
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
# Each SRAM gets a leaf buffer beside its clock pins, driven from the trunk
# net of the nearest register leaf, so that it is clocked with the
# registers. Hung on a register leaf instead, the SRAM pins and the wire to
# them slowed that leaf's edges to over 100 ps.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm Y] getNet]
  foreach pin [$leaf getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] isPlaced]} {
      lappend leaves $inst
      break
    }
  }
}

set sram_pins [dict create]
foreach pin $macro_clocks {
  dict lappend sram_pins [[$pin getInst] getName] $pin
}

set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_cell [[ord::get_db] findMaster [lindex $::env(CLOCK_BUFFERS) 0]]
set gap       [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set index 0
dict for {name pins} $sram_pins {
  set macro [$block findInst $name]
  set macro_box [$macro getBBox]
  set pin_x 0
  set pin_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$leaf_cell getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }

  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set span [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $span < $distance} {
      set nearest  $leaf
      set distance $span
    }
  }
  set trunk [[$nearest findITerm A] getNet]

  set buffer [odb::dbInst_create $block $leaf_cell clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s clocked by clkbuf_sram_%d from %s, %.1f um from that leaf" \
    $name $index [$trunk getName] [expr {double($distance) / $dbu}]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

repair_clock_nets
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Hold is repaired at the fast corner with a margin for the top's flat
# timing, which reads a block's hold a few ps worse than the block alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/6_2_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_2_cts
