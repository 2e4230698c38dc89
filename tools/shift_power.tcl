# ============================================================================
# shift_power.tcl  Power of the flat chip in scan shift or workload
# ============================================================================
# Run by tools/shift_power.py, which reads the "POWER name value" lines.
# An input that cannot be used ends the session with "POWER ERROR".

proc stop {message} {
  puts "POWER ERROR: $message"
  exit 1
}

proc result {name value} {
  puts [format "POWER %-22s %s" $name $value]
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {POWER_CASE SIGNOFF_MODE POWER_LIBERTY POWER_TOP_NETLIST POWER_PART_NETLIST
              POWER_SDC POWER_PARASITICS POWER_REPORTS POWER_SCAN_SKIP} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set power_case  $::env(POWER_CASE)
set parasitics  $::env(POWER_PARASITICS)
set reports     $::env(POWER_REPORTS)
set partitions  {u_part0 u_part1 u_part2 u_part3}
if {$power_case ni {shift workload}} {
  stop "unknown case $power_case"
}

set inputs [concat $::env(POWER_LIBERTY) $::env(POWER_TOP_NETLIST) $::env(POWER_PART_NETLIST) $::env(POWER_SDC)]
if {$parasitics} {
  lappend inputs $::env(POWER_TOP_SPEF) $::env(POWER_PART_SPEF)
}
if {$power_case eq "workload"} {
  lappend inputs $::env(POWER_SAIF)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
file mkdir $reports
sta::set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBERTY) {
  captured [list read_liberty $lib]
}
captured [list read_verilog $::env(POWER_TOP_NETLIST)]
captured [list read_verilog $::env(POWER_PART_NETLIST)]
set link_text [captured {link_design ec_top}]
if {[regexp -line {^.*(black box|not found|Error).*$} $link_text line]} {
  stop "link: $line"
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [llength [get_cells -quiet $instance/*]] == 0} {
    stop "$instance is missing or a black box"
  }
}

if {$parasitics} {
  foreach instance $partitions {
    captured [list read_spef -path $instance $::env(POWER_PART_SPEF)]
  }
  captured [list read_spef $::env(POWER_TOP_SPEF)]
} else {
  puts "POWER NOTE: no parasitics, so wire capacitance is left out and the result cannot pass"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC gives the clock periods: 10 ns for core_clk and cfg_clk in
# shift, 1.176 ns for core_clk in func.
if {$parasitics} {
  set ::clock_tree_built 1
}
set sdc_text [captured [list read_sdc $::env(POWER_SDC)]]
if {[regexp -line {^.*(not found|no valid objects|Error).*$} $sdc_text line]} {
  stop "constraints: $line"
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
  captured [list read_spef $::env(POWER_TOP_SPEF)]
}
foreach clock [all_clocks] {
  result period_[get_name $clock]_ps [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {$power_case eq "workload"} {
  # Toggles of the netlist simulation over the coding window
  set saif_text [captured [list read_saif -scope ec_tb/dut $::env(POWER_SAIF)]]
  set file [open $reports/saif.log w]
  puts $file $saif_text
  close $file
  set annotation [captured {report_activity_annotation}]
  set file [open $reports/activity.rpt w]
  puts $file $annotation
  close $file
} else {
  # A shifted pattern of random bits changes every scan flip-flop with a
  # probability of one half in each shift cycle. The tester holds the other
  # inputs, and the logic between the flip-flops takes its activity from
  # them by propagation.
  set shift_period [get_property [get_clocks core_clk] period]
  set density [expr {0.5 / $shift_period}]
  set_power_activity -input -density 0
  set_power_activity -input_ports [get_ports {scan_in[*]}] -density $density -duty 0.5

  set scanned 0
  set skipped 0
  set outputs {}
  foreach register [all_registers -cells -clock {core_clk cfg_clk}] {
    set name [get_full_name $register]
    set skip 0
    foreach pattern $::env(POWER_SCAN_SKIP) {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    incr scanned
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
      lappend outputs $pin
    }
  }
  if {$scanned == 0} {
    stop "no register on core_clk or cfg_clk"
  }
  set_power_activity -pins $outputs -density $density -duty 0.5
  result shift_registers $scanned
  result unscanned_registers $skipped
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $reports/power.rpt
report_power -instances $partitions > $reports/partitions.rpt

# design_power gives internal, switching, leakage and total for the whole
# design and then for each group, of which the macros' is the fifth
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  stop "design_power gave [llength $design] values, not 24"
}
foreach {name index} {internal 0 switching 1 leakage 2 total 3} {
  result chip_${name}_mw [format %.4f [expr {1e3 * [lindex $design $index]}]]
}
result chip_macro_mw [format %.4f [expr {1e3 * [lindex $design 19]}]]

# The SRAMs' power for IR is given by the specification, so their Liberty
# power is kept apart from the logic's
foreach instance $partitions {
  set total [lindex [sta::instance_power [get_cells $instance] $scene] 3]
  set macro 0.0
  foreach sram [get_cells -quiet -filter "ref_name =~ fake*" $instance/*] {
    set macro [expr {$macro + [lindex [sta::instance_power $sram $scene] 3]}]
  }
  result ${instance}_total_mw [format %.4f [expr {1e3 * $total}]]
  result ${instance}_macro_mw [format %.4f [expr {1e3 * $macro}]]
}

puts "POWER END $power_case"
exit 0
