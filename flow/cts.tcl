# ============================================================================
# cts.tcl  Clock tree and timing repair at both corners
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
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
# clock pins are taken off core_clk here and hung on the register tree
# (sram_clocks.tcl).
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
hang_sram_clocks $macro_clocks [register_leaves]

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
