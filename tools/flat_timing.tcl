# ============================================================================
# flat_timing.tcl  Flat timing of the top with its four partitions
# ============================================================================
# Run by tools/flat_timing.py, which reads the "FLAT name value" lines.
# An input that cannot be used ends the session with "FLAT ERROR".

proc stop {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc result {name value} {
  puts [format "FLAT %-14s %s" $name $value]
}

# Output of a command as a string, so that its warnings can be read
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
foreach name {SIGNOFF_MODE FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_PART_NETLIST
              FLAT_SDC FLAT_PARASITICS FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode        $::env(SIGNOFF_MODE)
set corner      $::env(FLAT_CORNER)
set parasitics  $::env(FLAT_PARASITICS)
set reports     $::env(FLAT_REPORTS)
set partitions  {u_part0 u_part1 u_part2 u_part3}

set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_SDC)]
if {$parasitics} {
  lappend inputs $::env(FLAT_SPEF) $::env(FLAT_PORT_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
file mkdir $reports
sta::set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBERTY) {
  captured [list read_liberty $lib]
}

# The partition's own netlist stands in every instance. No partition timing
# model is read, so an instance that the netlist does not define is left
# as a black box and caught below.
captured [list read_verilog $::env(FLAT_TOP_NETLIST)]
captured [list read_verilog $::env(FLAT_PART_NETLIST)]
set link_text [captured {link_design ec_top}]
if {[regexp -line {^.*(black box|not found|Error).*$} $link_text line]} {
  stop "link: $line"
}

foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    stop "$instance is not in the top netlist"
  }
  if {[get_property $cell ref_name] ne "ec_part"} {
    stop "$instance is a [get_property $cell ref_name], not ec_part"
  }
  if {![get_property $cell is_hierarchical]} {
    stop "$instance is a leaf cell, not the partition's netlist"
  }
  set inside [llength [get_cells -quiet $instance/*]]
  if {$inside == 0} {
    stop "$instance is a black box"
  }
  result ${instance}_cells $inside
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flat SPEF holds the top and all four partitions under hierarchical
# names, with each net that crosses a partition pin joined into one network.
proc read_parasitics {file} {
  set text [captured [list read_spef $file]]
  if {[regexp -line {^.*(Error|Warning|not found).*$} $text line]} {
    stop "read_spef $file: $line"
  }
}

if {$parasitics} {
  read_parasitics $::env(FLAT_SPEF)
} else {
  puts "FLAT NOTE: no parasitics and ideal clocks, for netlists before routing; the result cannot pass"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC holds the clocks, modes and ports. Propagated clocks and the
# reference pins of the port delays need the built trees, which only the
# routed netlists have.
if {$parasitics} {
  set ::clock_tree_built 1
}
set sdc_text [captured [list read_sdc $::env(FLAT_SDC)]]
if {[regexp -line {^.*(not found|no valid objects|Error).*$} $sdc_text line]} {
  stop "constraints: $line"
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# The partition's SRAMs have a typical view only. The top's SDC derates
# only the top's own macros, so the partition's take the 10% of the
# partition's SDC here.
set partition_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $partition_macros
set_timing_derate -cell_delay -late 1.10 $partition_macros

# The loads that the SDC sets on the top's ports count only once the
# parasitics of the port nets are read again.
if {$parasitics} {
  read_parasitics $::env(FLAT_PORT_SPEF)
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count of unannotated drivers"
}

# A driver whose output reaches no pin, such as the tree's dummy loads,
# needs no parasitics. report_net counts the loads of the whole flat net,
# where get_pins sees one level only.
proc loaded {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set text [captured [list report_net -digits 1 [get_full_name $net]]]
  if {![regexp {Number of loads: (\d+)} $text -> loads]} {
    stop "report_net gave no load count for the net of $name"
  }
  return [expr {$loads > 0}]
}

set unannotated 0
set unloaded 0
set partial 0
set section ""
set driver ""
array set bare {}
array set short {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set bare([string map {\\ {}} $name]) 1
    if {[loaded $name]} {
      incr unannotated
      if {$unannotated <= 20} {
        puts "FLAT NOTE: no parasitics on the net of $name"
      }
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    set short([string map {\\ {}} $driver]) 1
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    incr partial
    if {$partial <= 20} {
      puts "FLAT NOTE: no parasitics from $driver to $load"
    }
  } elseif {[string trim $line] ne ""} {
    stop "unread line of the annotation report: $line"
  }
}
result unannotated $unannotated
result partial $partial
result unloaded $unloaded

# Nets across partition pins
# They are found from the netlist, so that one that the SPEF lacks counts
# too. get_pins sees one level of a net only, but report_net lists the
# drivers of the whole flat net.
set crossing_pins [get_pins [lmap instance $partitions {string cat $instance /*}]]
array set crossing {}
foreach pin $crossing_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set crossing([get_full_name $net]) {}
  }
}
# The annotation report escapes some characters that report_net does not,
# so both sides are compared without backslashes
set crossing_bare 0
set crossing_short 0
set undriven 0
foreach net [array names crossing] {
  set section ""
  set drivers {}
  foreach line [split [captured [list report_net -digits 1 $net]] "\n"] {
    if {[regexp {^(\S.*\S) pins$} $line -> section]} {
      continue
    }
    if {$section eq "Driver" && [regexp {^ (\S+) } $line -> driver]} {
      lappend drivers [string map {\\ {}} $driver]
    }
  }
  if {$drivers eq ""} {
    incr undriven
    puts "FLAT NOTE: no driver on $net, which crosses a partition pin"
  }
  foreach driver $drivers {
    if {[info exists bare($driver)]} {
      incr crossing_bare
      puts "FLAT NOTE: no parasitics on $net, which crosses a partition pin"
    }
    if {[info exists short($driver)]} {
      incr crossing_short
      puts "FLAT NOTE: loads missing from $net, which crosses a partition pin"
    }
  }
}
result crossing_nets [array size crossing]
result crossing_undriven $undriven
result crossing_unannotated $crossing_bare
result crossing_partial $crossing_short

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# check_setup also lists a pin whose only bound is a set_max_delay, so a
# listed endpoint with a finite slack counts as constrained.
set setup_text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}]
set file [open $reports/check_setup.rpt w]
puts $file $setup_text
close $file

set unconstrained 0
set problems 0
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: .*unconstrained endpoint} $line]} {
    set listing 1
  } elseif {[regexp {^Warning: } $line]} {
    set listing 0
    incr problems
    puts "FLAT NOTE: $line"
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq "" || [get_property $pin slack_max] > 1e29} {
      incr unconstrained
      if {$unconstrained <= 20} {
        puts "FLAT NOTE: unconstrained endpoint $endpoint"
      }
    }
  }
}
result unconstrained $unconstrained
result setup_problems $problems

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst > 1e29} {
    stop "no $check path was timed"
  }
  result ${check}_wns_ps [format %.2f $worst]
  result ${check}_tns_ps [format %.2f $total]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts "FLAT NOTE: worst $check path ends at [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} \
    -digits 2 > $reports/$check.rpt
}

# Worst slack at endpoints inside the partitions, to set beside each
# partition's own sign-off
set inside [get_cells [lmap instance $partitions {string cat $instance /*}]]
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -to $inside -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    stop "no $check path ends inside a partition"
  }
  result ${check}_wns_partitions_ps [format %.2f [get_property $path slack]]
  puts "FLAT NOTE: worst $check path inside a partition ends at [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $side -to $inside -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 2 > $reports/${check}_partitions.rpt
}

# Worst paths through a partition pin
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -through $crossing_pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    stop "no $check path crosses a partition pin"
  }
  result ${check}_wns_crossing_ps [format %.2f [get_property $path slack]]
  puts "FLAT NOTE: worst $check path across a partition pin ends at [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $side -through $crossing_pins -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 2 > $reports/${check}_crossing.rpt
}

puts "FLAT END $mode $corner"
exit 0
