# ============================================================================
# view_compare.tcl  Pin timing of a level from its netlist or view
# ============================================================================
# Run by tools/view_compare.py, which reads the "COMPARE" lines. An input
# that cannot be used ends the session with "COMPARE ERROR".

proc stop {message} {
  puts "COMPARE ERROR: $message"
  exit 1
}

foreach name {COMPARE_SIDE COMPARE_DESIGN COMPARE_LIBERTY COMPARE_NETLIST} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set side $::env(COMPARE_SIDE)
set design $::env(COMPARE_DESIGN)
sta::set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The netlist side reads the routed level with its SPEF, the top with the
# partition's netlist in every instance and the joined SPEF of the chip.
# The view side reads a wrapper that holds one instance of the view, as the
# level above does.
foreach lib $::env(COMPARE_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(COMPARE_NETLIST) {
  read_verilog $netlist
}
if {$side eq "netlist"} {
  link_design $design
  read_spef $::env(COMPARE_SPEF)
} elseif {$side eq "view"} {
  link_design ${design}_view
} else {
  stop "unknown side $side"
}

# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------
# The level's clocks, loads and edges as the views are written, with the
# level's derates on its netlist and the level above's on the view.
set periods {}
foreach {clock period} {core_clk 1176 cfg_clk 5000 tck 20000} {
  if {[get_ports -quiet $clock] ne ""} {
    create_clock -name $clock -period $period [get_ports $clock]
    dict set periods $clock $period
  }
}
if {[dict size $periods] == 0} {
  stop "no clock port"
}
if {[dict size $periods] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] {list -group $clock}]]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 5 [all_outputs]
set_input_transition -min 0 [all_inputs]
set_input_transition -max 40 [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "netlist"} {
  set macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x256 */fakeram_256x128}]
  set_timing_derate -cell_delay -early 0.90 $macros
  set_timing_derate -cell_delay -late 1.10 $macros
}

# test_mode is held in every sign-off mode, and the views leave it untimed.
# trst_n clears the TAP asynchronously and has no removal check.
set_false_path -from [get_ports test_mode]
if {[get_ports -quiet trst_n] ne ""} {
  set_false_path -hold -from [get_ports trst_n]
}

# Every input and output is timed against every clock, and the clocks are
# asynchronous, so each check and arc is found under its own clock.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni [concat [dict keys $periods] test_mode]} {
    lappend data_inputs $name
  }
}
foreach clock [dict keys $periods] {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
if {$side eq "netlist"} {
  read_spef [expr {[info exists ::env(COMPARE_PORT_SPEF)] ? $::env(COMPARE_PORT_SPEF) : $::env(COMPARE_SPEF)}]
}

proc path_clock {path_end} {
  set tag [[$path_end path] tag]
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock edge]} {
    stop "path tag not understood: $tag"
  }
  if {![dict exists $::periods $clock]} {
    stop "path from an unknown clock: $tag"
  }
  return [list $clock [expr {$edge eq "^" ? 0 : [dict get $::periods $clock] / 2.0}]]
}

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------
# With the input at the clock edge, setup is the period less the slack, and
# hold is the hold slack with its sign turned.
set counted 0
foreach name $data_inputs {
  foreach {delay check} {max setup min hold} {
    # A few endpoints come from each path group, the recovery checks' too,
    # since an output reached from the pin may lead its group
    set worst {}
    foreach path_end [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 4 \
                        -endpoint_path_count 1] {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        continue
      }
      set clock [get_name [$path_end target_clk]]
      set path_slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $worst $clock] || $path_slack < [dict get $worst $clock]} {
        dict set worst $clock $path_slack
      }
    }
    dict for {clock slack} $worst {
      set value [expr {$check eq "setup" ? [dict get $periods $clock] - $slack : -$slack}]
      puts [format "COMPARE %s %s@%s %.2f" $check $name $clock $value]
      incr counted
    }
  }
}
if {$counted == 0} {
  stop "no input check found"
}

# ----------------------------------------------------------------------------
# Input to output
# ----------------------------------------------------------------------------
# Each input is launched by every clock, so a path is kept once, under its
# input, at its earliest or latest.
foreach {delay kind} {min through_early max through_late} {
  set found {}
  foreach path_end [find_timing_paths -from [get_ports $data_inputs] -to [all_outputs] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 4] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set key [get_full_name [get_property $path_end endpoint]]@[get_full_name [get_property $path_end startpoint]]
    set value [expr {([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) * 1e12}]
    if {![dict exists $found $key] || ($delay eq "min" ? $value < [dict get $found $key] : $value > [dict get $found $key])} {
      dict set found $key $value
    }
  }
  dict for {key value} $found {
    puts [format "COMPARE %s %s %.2f" $kind $key $value]
  }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Paths from the inputs are left out, so that each output's earliest and
# latest arrival counts from a clock edge inside the level.
set_false_path -from [get_ports $data_inputs]
set counted 0
foreach {delay name} {min early max late} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    lassign [path_clock $path_end] clock edge_time
    set port [get_full_name [get_property $path_end endpoint]]
    puts [format "COMPARE %s %s@%s %.2f" $name $port $clock [expr {[$path_end data_arrival_time] * 1e12 - $edge_time}]]
    incr counted
  }
}
if {$counted == 0} {
  stop "no clock-to-output path found"
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Earliest and latest clock edge at the level's registers and SRAMs
if {$side eq "netlist"} {
  set macro_clocks {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name=~fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend macro_clocks $pin
      }
    }
  }
  foreach clock [dict keys $periods] {
    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin $macro_clocks {
      if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set early {}
    set late {}
    foreach pin $sinks {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts [format "COMPARE latency_min %s %.2f" $clock [tcl::mathfunc::min {*}$early]]
    puts [format "COMPARE latency_max %s %.2f" $clock [tcl::mathfunc::max {*}$late]]
    puts "COMPARE sinks $clock [llength $sinks]"
  }
}
puts "COMPARE done $side 1"
