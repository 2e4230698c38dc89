# ============================================================================
# load.tcl  Design loading and constraint checks for every stage
# ============================================================================

# The kit's SIMPLE libraries carry timing groups on output pins, which
# OpenSTA reports once per cell and Vt.
suppress_message STA 1212

set_thread_count $::env(THREADS)

proc load_design {design_file} {
  foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }

  if {[file extension $design_file] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $design_file
    link_design $::env(DESIGN)
  } else {
    read_db $design_file
  }
  source $::env(SETRC_TCL)
}

# A constraint that names nothing fails the stage, because signoff reads
# the same file and rejects it.
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|no valid objects}]
  if {[llength $unmatched] > 0} {
    puts "FLOW ERROR: constraints in $sdc_file match nothing:"
    foreach line $unmatched {
      puts "FLOW ERROR:   $line"
    }
    exit 1
  }
}

# Every endpoint must be timed and every register clocked. Ports without
# a delay are left to signoff, because an asynchronous input is bounded by
# set_max_delay alone. check_setup also lists a block pin whose only bound
# is such a set_max_delay, so a listed endpoint with a finite slack counts
# as constrained.
proc check_constraints {stage} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set messages [utl::teeStringEnd]

  set problems {}
  set unconstrained {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
      set listing 1
    } elseif {[regexp {^Warning: } $line]} {
      set listing 0
      lappend problems $line
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      lappend unconstrained $endpoint
    }
  }
  foreach endpoint $unconstrained {
    set later 0
    foreach pattern $::env(UNSTITCHED_PORTS) {
      if {[string match $pattern $endpoint]} {
        set later 1
      }
    }
    if {$later} {
      puts "FLOW NOTE: $endpoint is timed once the scan chains are stitched"
      continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
      lappend problems "unconstrained endpoint $endpoint"
    }
  }

  if {[llength $problems] > 0} {
    puts "FLOW ERROR: timing setup at $stage is incomplete: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 19] {
      puts "FLOW ERROR:   $problem"
    }
    exit 1
  }
}
