# ============================================================================
# view_compare.tcl  Partition pin timing from its netlist or view
# ============================================================================
# Run by tools/view_compare.py, which reads the "COMPARE" lines. An input
# that cannot be used ends the session with "COMPARE ERROR".

proc stop {message} {
  puts "COMPARE ERROR: $message"
  exit 1
}

foreach name {COMPARE_SIDE COMPARE_LIBERTY COMPARE_NETLIST} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set side $::env(COMPARE_SIDE)
sta::set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The netlist side reads the routed partition with its SPEF. The view side
# reads a wrapper that holds one instance of the view, as the top does.
foreach lib $::env(COMPARE_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(COMPARE_NETLIST)
if {$side eq "netlist"} {
  link_design ec_part
  read_spef $::env(COMPARE_SPEF)
} elseif {$side eq "view"} {
  link_design ec_part_view
} else {
  stop "unknown side $side"
}

# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------
# The partition's clock, loads and edges as the views are written, with the
# partition's derates on its netlist and the top's on the view.
set period 1176
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_load 5 [all_outputs]
set_input_transition -min 0 [all_inputs]
set_input_transition -max 40 [all_inputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$side eq "netlist"} {
  set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -cell_delay -early 0.90 $macros
  set_timing_derate -cell_delay -late 1.10 $macros
}

# test_mode is held in every sign-off mode, and the views leave it untimed
set_false_path -from [get_ports test_mode]

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk test_mode}} {
    lappend data_inputs $name
  }
}
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
set_output_delay 0 -clock core_clk [all_outputs]
if {$side eq "netlist"} {
  read_spef $::env(COMPARE_SPEF)
}

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------
# With the input at the clock edge, setup is the period less the slack, and
# hold is the hold slack with its sign turned.
set counted 0
foreach name $data_inputs {
  foreach {delay check} {max setup min hold} {
    # One path comes from each path group, the recovery checks' too
    set slack ""
    foreach path_end [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1] {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        continue
      }
      set path_slack [expr {[$path_end slack] * 1e12}]
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
    if {$slack eq ""} {
      continue
    }
    set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
    puts [format "COMPARE %s %s %.2f" $check $name $value]
    incr counted
  }
}
if {$counted == 0} {
  stop "no input check found"
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------
# Paths from the inputs are left out, so that each output's earliest and
# latest arrival counts from a clock edge inside the partition.
set_false_path -from [get_ports $data_inputs]
set counted 0
foreach {delay name} {min early max late} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set tag [[$path_end path] tag]
    if {![regexp {^\S+ \S+ [v^](?:min|max) core_clk ([v^])} $tag -> edge]} {
      stop "path tag not understood: $tag"
    }
    set edge_time [expr {$edge eq "^" ? 0 : $period / 2.0}]
    set port [get_full_name [get_property $path_end endpoint]]
    puts [format "COMPARE %s %s %.2f" $name $port [expr {[$path_end data_arrival_time] * 1e12 - $edge_time}]]
    incr counted
  }
}
if {$counted == 0} {
  stop "no clock-to-output path found"
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Earliest and latest clock edge at the partition's registers and SRAMs
if {$side eq "netlist"} {
  set sinks [all_registers -clock_pins]
  foreach cell [get_cells -quiet -filter "ref_name=~fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
  set early {}
  set late {}
  foreach pin $sinks {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts [format "COMPARE latency_min core_clk %.2f" [tcl::mathfunc::min {*}$early]]
  puts [format "COMPARE latency_max core_clk %.2f" [tcl::mathfunc::max {*}$late]]
  puts "COMPARE sinks core_clk [llength $sinks]"
}
puts "COMPARE done $side 1"
