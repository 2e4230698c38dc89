# ============================================================================
# place_power.tcl  Placed partition netlist and power at TT
# ============================================================================
# Run by tools/place_power.py, which reads the "POWER name value" lines.

proc stop {message} {
  puts "POWER ERROR: $message"
  exit 1
}

proc result {name value} {
  puts [format "POWER %-24s %s" $name $value]
}

foreach name {PLACE_POWER_STEP PLACE_POWER_DB PLACE_POWER_NETLIST PLACE_POWER_REPORTS
              PLACE_POWER_PHYSICAL FLOW_DIR THREADS LIBERTY MACRO_LIBS SETRC_TCL} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set step    $::env(PLACE_POWER_STEP)
set reports $::env(PLACE_POWER_REPORTS)
if {$step ni {netlist power}} {
  stop "unknown step $step"
}
foreach path [concat $::env(PLACE_POWER_DB) $::env(LIBERTY) $::env(MACRO_LIBS) $::env(SETRC_TCL)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
file mkdir $reports
source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {[catch {load_design $::env(PLACE_POWER_DB)} message]} {
  stop "load: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ec_part"} {
  stop "$::env(PLACE_POWER_DB) holds no ec_part block"
}

set placed 0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr placed
    if {[lsearch -exact $::env(PLACE_POWER_PHYSICAL) [$master getName]] < 0} {
      incr cells
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  stop "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------------
if {$step eq "netlist"} {
  # Tap and filler cells have no function and no simulation model
  if {[catch {write_verilog -remove_cells $::env(PLACE_POWER_PHYSICAL) $::env(PLACE_POWER_NETLIST)} message]} {
    stop "write_verilog: $message"
  }
  result placed_cells $placed
  result cells $cells
  result macros $macros
  puts "POWER END netlist"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
foreach name {PLACE_POWER_SDC PLACE_POWER_SAIF PLACE_POWER_SCOPE SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {$::env(SIGNOFF_MODE) ne "func"} {
  stop "mode $::env(SIGNOFF_MODE), not func"
}
foreach path [list $::env(PLACE_POWER_SDC) $::env(PLACE_POWER_SAIF)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
read_constraints $::env(PLACE_POWER_SDC)
result period_core_clk_ps [get_property [get_clocks core_clk] period]

if {[catch {estimate_parasitics -placement} message]} {
  stop "estimate_parasitics: $message"
}

# No tree is built yet, so the clocks stay ideal. The estimate gives the
# clock net no wire, and as the port drives it, its switching falls in no
# group. Its pin load is reported so that the omission can be judged.
report_net -digits 3 core_clk > $reports/clock_net.rpt
set file [open $reports/clock_net.rpt]
set clock_net [read $file]
close $file
if {![regexp -line {^\s*Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $clock_net -> low high]
    || ![regexp -line {^\s*Number of loads: (\d+)} $clock_net -> loads]} {
  stop "no pin load in $reports/clock_net.rpt"
}
if {$high eq ""} {
  set high $low
}
result clock_loads $loads
result clock_pin_min_ff $low
result clock_pin_max_ff $high
puts "POWER NOTE clocks ideal, no clock tree; wires estimated from placement"

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
utl::teeStringBegin
set failed [catch {read_saif -scope $::env(PLACE_POWER_SCOPE) $::env(PLACE_POWER_SAIF)} message]
set saif_text [utl::teeStringEnd]
if {$failed} {
  stop "read_saif: $message"
}
set file [open $reports/saif.log w]
puts $file $saif_text
close $file

report_activity_annotation > $reports/activity.rpt
set file [open $reports/activity.rpt]
set annotation [read $file]
close $file
set pins 0
foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  result pins_$source $count
  incr pins $count
}
if {$pins == 0} {
  stop "report_activity_annotation counted no pins"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $reports/power.rpt
report_power -instances [get_cells -filter "ref_name =~ fake*"] > $reports/macros.rpt

# design_power gives internal, switching, leakage and total for the design
# and then for the sequential, combinational, clock, macro and pad groups
set design [sta::design_power [sta::cmd_scene]]
if {[llength $design] != 24} {
  stop "design_power gave [llength $design] values, not 24"
}
set index 0
foreach group {design sequential combinational clock macro pad} {
  foreach kind {internal switching leakage total} {
    result ${group}_${kind}_mw [format %.4f [expr {1e3 * [lindex $design $index]}]]
    incr index
  }
}
result placed_cells $placed
result cells $cells
result macros $macros

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# The grid is fed over all of its M6 supply pins, and each cell draws its
# workload power; the clock tree and its net are not there yet.
if {[info exists ::env(PLACE_POWER_IR)] && $::env(PLACE_POWER_IR) ne ""} {
  set supply $::env(PLACE_POWER_IR)
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net {VDD VSS} {
    set voltages $reports/ir_$net.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net -voltage_file $voltages} message]} {
      stop "analyze_power_grid $net: $message"
    }
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst 0.0
    set where {0 0}
    set rows 0
    set file [open $voltages]
    gets $file header
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        stop "unparsed line in $voltages: $line"
      }
      set drop [expr {abs([lindex $fields 5] - $nominal)}]
      if {$drop > $worst} {
        set worst $drop
        set where [lrange $fields 3 4]
      }
      incr rows
    }
    close $file
    if {$rows == 0} {
      stop "$voltages holds no terminal"
    }
    result ir_${net}_drop_mv [format %.3f [expr {1e3 * $worst}]]
    result ir_${net}_drop_pct [format %.3f [expr {100.0 * $worst / $supply}]]
    result ir_${net}_worst_x_um [format %.1f [lindex $where 0]]
    result ir_${net}_worst_y_um [format %.1f [lindex $where 1]]
  }
}

puts "POWER END power"
exit 0
