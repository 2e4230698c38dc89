# ============================================================================
# corners_top.tcl  Top corners with the partition's view at each
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

# The partition has its own timing view at each corner, while the SRAMs
# keep their one typical view and the constraints derate it.
proc load_top_corners {design_file} {
  define_corners ss ff
  foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(LIBERTY_FF) $::env(MACRO_LIBS_FF)] {
    read_liberty -corner ff $lib
  }
  read_db $design_file
  source $::env(SETRC_TCL)
}

# Insertion delay of a partition's timing view at the slow corner, in ps
proc insertion_delay {master} {
  foreach lib $::env(MACRO_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp "cell \\(\"$master\"\\)" $text] && [regexp \
        {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
        $text -> insertion]} {
      return $insertion
    }
  }
  utl::error FLW 71 "no insertion delay for $master in the macro views"
}

# Partitions' clock pins as {instance pin insertion}
proc partition_clocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(TOP_HARD_BLOCKS)} {
      lappend found [list [$inst getName] [$inst getName]/core_clk [insertion_delay $master]]
    }
  }
  return $found
}

# Clock arrivals at the top's own core_clk registers and SRAMs, in ps
proc top_clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(TOP_HARD_BLOCKS)} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock balance at the slow corner: each partition's pin arrival with the
# insertion delay of its timing view, against the top's own registers
proc report_balance {stage} {
  set lines {}
  foreach entry [partition_clocks] {
    lassign $entry name pin insertion
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend lines [format "%-10s pin %7.1f ps  insertion %7.1f ps  flops %7.1f ps" $name \
      $arrival $insertion [expr {$arrival + $insertion}]]
  }
  set arrivals [top_clock_arrivals]
  lappend lines [format "%-10s min %7.1f ps  mean %7.1f ps  max %7.1f ps, %d clock pins" top \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]

  # The top chains' end latches drive scan_out, so in the functional modes
  # they are port registers and count in sign-off's port skew.
  set latches [get_pins -quiet scan_lockup_?/CLK]
  if {[llength $latches] > 0} {
    set ends [lmap pin $latches {get_property $pin arrival_max_rise}]
    lappend lines [format "%-10s min %7.1f ps  mean %7.1f ps  max %7.1f ps, %d end latches" scan_out \
      [tcl::mathfunc::min {*}$ends] [mean $ends] [tcl::mathfunc::max {*}$ends] [llength $ends]]
  }

  set report [open $::env(OUT_DIR)/reports/${stage}_balance.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}
