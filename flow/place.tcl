# ============================================================================
# place.tcl  Timing-driven placement, electrical repair and reports
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/$::env(PLACE_FROM)
read_constraints $::env(SDC)
set_dont_use $::env(SYNTH_DONT_USE)

set out     $::env(OUT_DIR)
set reports $out/reports

# ----------------------------------------------------------------------------
# Tie cells and port buffers
# ----------------------------------------------------------------------------
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  set cell    [lindex $tie 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/[lindex $tie 1]
}

buffer_ports
check_constraints place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement {*}$::env(PLACE_MODE) -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical and setup repair
# ----------------------------------------------------------------------------
# The slew margin covers the detailed placement's moves, after which the
# top's reset nets came out over their limit.
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db  $out/5_place.odb
write_def $out/5_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
utl::redirectFileBegin $reports/5_place_summary.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end \
  > $reports/5_place_endpoints.rpt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/5_place_paths.rpt

# Cell counts by Vt, flops and macros
array set vt_count {L 0 R 0 SL 0}
set cells  0
set flops  0
set macros 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    continue
  }
  incr vt_count($tag)
  incr cells
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  }
}
set report [open $reports/5_place_cells.rpt w]
puts $report [format "%-10s %8s %8s" group cells percent]
foreach {label tag} {LVT L RVT R SLVT SL} {
  puts $report [format "%-10s %8d %7.1f%%" $label $vt_count($tag) [expr {100.0 * $vt_count($tag) / max($cells, 1)}]]
}
puts $report [format "%-10s %8d" total $cells]
puts $report [format "%-10s %8d" flops $flops]
puts $report [format "%-10s %8d" buffers $buffers]
puts $report [format "%-10s %8d" macros $macros]
close $report

puts [exec cat $reports/5_place_summary.rpt $reports/5_place_cells.rpt]
