# ============================================================================
# corners.tcl  Slow and fast corners for the stages after placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The SRAMs have a typical view only, so both corners read the same one
# and the constraints derate it.
proc load_corners {design_file} {
  define_corners ss ff
  foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBERTY_FF) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
  }
  read_db $design_file
  source $::env(SETRC_TCL)
}

# Slack at each corner, area and cell counts, written to the stage's
# summary and echoed to its log
proc report_stage {stage} {
  set reports $::env(OUT_DIR)/reports
  utl::redirectFileBegin $reports/${stage}_summary.rpt
  foreach corner {ss ff} {
    puts "corner $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only
    puts "corner $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns -max
  report_tns -min
  report_design_area
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd

  report_checks -path_delay max -scenes ss -group_path_count $::env(REPORT_PATHS) \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_setup_ss.rpt
  report_checks -path_delay min -scenes ff -group_path_count $::env(REPORT_PATHS) \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/${stage}_hold_ff.rpt

  array set vt_count {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      incr vt_count($tag)
      incr cells
    }
  }
  set report [open $reports/${stage}_cells.rpt w]
  puts $report [format "%-10s %8s %8s" group cells percent]
  foreach {label tag} {LVT L RVT R SLVT SL} {
    puts $report [format "%-10s %8d %7.1f%%" $label $vt_count($tag) [expr {100.0 * $vt_count($tag) / max($cells, 1)}]]
  }
  puts $report [format "%-10s %8d" total $cells]
  close $report

  puts [exec cat $reports/${stage}_summary.rpt $reports/${stage}_cells.rpt]
}
