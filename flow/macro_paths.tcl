# ============================================================================
# macro_paths.tcl  Worst placed paths at each SRAM's pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(MACRO_PATHS_DB)
read_constraints $::env(SDC)
estimate_parasitics -placement

proc describe {end} {
  format "%8.1f ps  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  describe [lindex $ends 0]
}

# The worst path through the pins whose endpoint is no MBIST mismatch flop
proc worst_functional {pins} {
  foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 400] {
    if {![string match *bist_mismatch* [get_full_name [get_property $end endpoint]]]} {
      return [describe $end]
    }
  }
  return "none"
}

# ----------------------------------------------------------------------------
# Paths out of and into every macro
# ----------------------------------------------------------------------------
set count 0
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  incr count
  set name    [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs  [get_pins -of_objects $inst -filter "direction == input"]
  puts "MACRO $name"
  puts "  from outputs, setup             [worst -through $outputs -path_delay max]"
  puts "  from outputs, functional setup  [worst_functional $outputs]"
  set buses {}
  foreach pin $inputs {
    set bus [regsub {\[[0-9]+\]$} [get_name $pin] {}]
    if {$bus ni $buses && ![string match *clk* $bus]} {
      lappend buses $bus
    }
  }
  foreach bus $buses {
    set pins [get_pins $name/$bus*]
    puts [format "  to %-28s setup %s" $bus [worst -to $pins -path_delay max]]
    puts [format "  to %-28s hold  %s" $bus [worst -to $pins -path_delay min]]
  }
}
if {$count == 0} {
  error "macro_paths.tcl: no macro in $::env(MACRO_PATHS_DB)"
}
