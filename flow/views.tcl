# ============================================================================
# views.tcl  Abstract and timing view of a routed level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/6_final.odb

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views  $::env(OUT_DIR)/views
file mkdir $views

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc, and the
# level above applies its own clock uncertainty to every check, so both are
# left out of the copy that the views are written from. Only one corner is
# loaded, because with several the fast view takes the slow clock-to-output.
set sdc_text [string map [list "\\\n" " "] [read [open $::env(SDC)]]]
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*(set_driving_cell|set_clock_uncertainty)\M}]
set model_sdc $views/${design}_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file

# Load on the driver of each output, wire and pins, as now timed
proc output_loads {} {
  set loads {}
  foreach port [all_outputs] {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $port]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
      puts "FLOW ERROR: no net load reported for [get_full_name $port]"
      exit 1
    }
    dict set loads [get_full_name $port] $load
  }
  return $loads
}

# Loads inside the level, before the constraints add the outside ones
read_spef $::env(OUT_DIR)/6_final.spef
set inner_load [output_loads]

# The ports' reference pins are chosen from extracted latencies, and the
# SPEF is read again after the loads that the constraints set.
set ::clock_tree_built 1
read_constraints $model_sdc
read_spef $::env(OUT_DIR)/6_final.spef
set timed_load [output_loads]

# Edges at the inputs, the clock included, are taken between 0 and 40 ps:
# early paths with the sharp edge and late paths with the slow one, so that
# neither the clock-to-output nor the input checks gain from the edge.
set_input_transition -min 0 [all_inputs]
set_input_transition -max 40 [all_inputs]

set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate and writes one table an arc,
# from the latest path. Its arcs, checks and insertion delays are therefore
# nominal, and the tables are corrected below from timing of this session.
set model_lib $views/${design}_$corner.model.tmp
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $model_lib

# ----------------------------------------------------------------------------
# Input checks, with the level's own derates
# ----------------------------------------------------------------------------
# The level above does not derate the checks of a view, so each check
# holds the derated internal path: data from the pin less the clock to the
# register, plus the register's own setup or hold time.
# Worst check of the pin for each clock, clock edge, check and pin edge.
# With a launching clock given, only its paths count.
# The timer's path ends last only until its next search.
proc pin_checks {port clocks {launch ""}} {
  set found {}
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach {delay check} {max setup min hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                            -group_path_count 20 -endpoint_path_count 1] {
          if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
            continue
          }
          set path [$path_end path]
          if {$launch ne "" && !([regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> from] && $from eq $launch)} {
            continue
          }
          set data [expr {([$path_end data_arrival_time] - [[$path start_path] arrival]) * 1e12}]
          set latency [expr {[$path_end target_clk_delay] * 1e12}]
          set margin [expr {[$path_end margin] * 1e12}]
          set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency + $margin - $data}]
          set capture [dict get {rise rising ^ rising fall falling v falling} [[$path_end target_clk_edge] transition]]
          set source [get_full_name [get_property [$path_end target_clk] sources]]
          set key [list [get_full_name $port] $source ${check}_$capture $edge]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }
  return $found
}

# Checks that the model holds, by pin, clock, check and pin edge
set model_checks {}
set channel [open $model_lib]
foreach line [split [read $channel] "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge] && [regexp {^(setup|hold)_} $type]} {
    dict set model_checks [list $pin $related $type $edge] 1
  }
}
close $channel

# A check depends on the edge at the pin, which at the level above comes
# from its own wire, so each check is measured at several edges and written
# as a table of the pin's transition. The edges span the pins' limit.
# A check against a clock that the pin's own input delay does not reach,
# such as scan_en at a cfg_clk register, is measured in a second pass that
# launches the pin from that clock, with the clocks apart.
set check_slews {0 40 160 320}
set check_value {}
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    dict for {key value} [pin_checks $port [all_clocks]] {
      dict lappend check_value $key $value
    }
  }
}

set missing {}
dict for {key found} $model_checks {
  if {![dict exists $check_value $key] || [llength [dict get $check_value $key]] != [llength $check_slews]} {
    dict set missing [lrange $key 0 1] 1
  }
}
dict for {key found} $model_checks {
  if {[dict exists $missing [lrange $key 0 1]]} {
    dict set check_value $key {}
  }
}
if {[dict size $missing] > 0} {
  set_clock_groups -asynchronous -name view_checks {*}[concat {*}[lmap clock [all_clocks] {list -group $clock}]]
  dict for {pair found} $missing {
    lassign $pair name source
    foreach candidate [all_clocks] {
      if {$source in [lmap pin [get_property $candidate sources] {get_full_name $pin}]} {
        set clock $candidate
      }
    }
    set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    foreach slew $check_slews {
      set_input_transition $slew [get_ports $name]
      dict for {key value} [pin_checks [get_ports $name] $clock [get_name $clock]] {
        if {[dict exists $missing [lrange $key 0 1]] && [dict exists $check_value $key]
            && [llength [dict get $check_value $key]] < [llength $check_slews]} {
          dict lappend check_value $key $value
        }
      }
    }
  }
  unset_clock_groups -asynchronous -name view_checks
}
set_input_transition -min 0 $data_inputs
set_input_transition -max 40 $data_inputs

# ----------------------------------------------------------------------------
# Earliest and latest clock-to-output
# ----------------------------------------------------------------------------
# The level above derates the arcs itself, so they are written without the
# level's derates. A derate on cells with only a typical view is kept as
# its ratio to the one that the level above applies to the whole arc.
# Paths from the inputs are left out, as write_timing_model leaves them.
proc output_arrivals {} {
  set found {}
  foreach side {min max} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to [all_outputs] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set tag [[$path_end path] tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} $tag -> clock clock_edge]} {
          puts "FLOW ERROR: path tag not understood: $tag"
          exit 1
        }
        set source [get_full_name [get_property [sta::find_clock $clock] sources]]
        set port [get_full_name [get_property $path_end endpoint]]
        set key [list $port $source [expr {$clock_edge eq "^" ? "rising_edge" : "falling_edge"}] $edge]
        set edge_time [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
        dict set found $key $side [expr {([$path_end data_arrival_time] - $edge_time) * 1e12}]
      }
    }
  }
  return $found
}

set global {}
set local {}
foreach line $kept {
  if {![regexp {^\s*set_timing_derate\M} $line]} {
    continue
  }
  if {![regexp {\s-(early|late)\s+([0-9.]+)} $line -> side value]} {
    puts "FLOW ERROR: derate not understood: $line"
    exit 1
  }
  set objects [regsub -all {\s-(early|late)\s+[0-9.]+|\s-(cell_delay|net_delay|data|clock|rise|fall)\M} $line ""]
  if {[string trim [regsub {^\s*set_timing_derate} $objects ""]] eq ""} {
    dict set global $side $value
  } else {
    lappend local $line $side $value
  }
}

unset_timing_derate
foreach {line side value} $local {
  set ratio [expr {$value / ([dict exists $global $side] ? [dict get $global $side] : 1.0)}]
  uplevel #0 [regsub {\s-(early|late)\s+[0-9.]+} $line " -$side [format %.6f $ratio]"]
}

# Earliest and latest delay of each combinational arc, such as a reset
# input that clears an output's flip-flop, timed from the input itself.
# A few paths are kept at each output, so that every input reaching it is
# found.
proc input_output_delays {inputs} {
  set found {}
  foreach side {min max} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from $inputs -${edge}_to [all_outputs] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 20] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set port [get_full_name [get_property $path_end endpoint]]
        set key [list $port $start combinational $edge]
        set delay [expr {([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) * 1e12}]
        if {![dict exists $found $key $side]
            || ($side eq "min" ? $delay < [dict get $found $key $side] : $delay > [dict get $found $key $side])} {
          dict set found $key $side $delay
        }
      }
    }
  }
  return $found
}

set through [input_output_delays $data_inputs]
set_false_path -from $data_inputs
set arrival [output_arrivals]

# ----------------------------------------------------------------------------
# Limits of the level's pins
# ----------------------------------------------------------------------------
# An attribute of a Liberty pin, or its library's default, in seconds or
# farads. The files are searched as text, because the timer does not give
# pin limits.
proc liberty_files {} {
  global liberty_file
  if {[info exists liberty_file]} {
    return
  }
  foreach path [concat $::env(LIBERTY) $::env(MACRO_LIBS)] {
    set channel [open $path rb]
    if {[file extension $path] eq ".gz"} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    regexp {library\s*\(\s*"?([^")\s]+)} $text -> name
    dict set liberty_file $name $text
  }
}

proc liberty_limit {lib_cell pin attribute} {
  global liberty_file
  liberty_files
  lassign [split [get_full_name $lib_cell] /] library cell
  set text [dict get $liberty_file $library]
  regexp {time_unit\s*:\s*"1([pn]s)"} $text -> time_unit
  regexp {capacitive_load_unit\s*\(\s*1\s*,\s*([pf]f)\s*\)} [string tolower $text] -> load_unit
  set scale [dict get {ps 1e-12 ns 1e-9 ff 1e-15 pf 1e-12} [expr {$attribute eq "max_transition" ? $time_unit : $load_unit}]]

  set start [lindex [regexp -inline -indices "\\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text] 0 0]
  set end [lindex [regexp -inline -indices -start [expr {$start + 1}] {\n\s*cell\s*\(} $text] 0 0]
  set body [string range $text $start [expr {$end eq "" ? "end" : $end}]]
  set bus [regsub {\[.*} $pin ""]
  foreach group [list "pin\\s*\\(\\s*\"?[regsub -all {[][]} $pin {\\&}]\"?\\s*\\)" "bus\\s*\\(\\s*\"?$bus\"?\\s*\\)"] {
    set at [lindex [regexp -inline -indices $group $body] 0 0]
    if {$at eq ""} {
      continue
    }
    set next [lindex [regexp -inline -indices -start [expr {$at + 1}] {\n\s*(pin|bus)\s*\(} $body] 0 0]
    set pin_body [string range $body $at [expr {$next eq "" ? "end" : $next}]]
    if {[regexp "\\s$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $pin_body -> value]} {
      return [expr {$value * $scale}]
    }
  }
  if {[regexp "default_$attribute\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    return [expr {$value * $scale}]
  }
  return ""
}

# An input's slew limit is the tightest of the pins it drives, and an
# output's load limit is its driver's, less the load inside the level.
set pin_limit {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set limit ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==input"] {
    set value [liberty_limit [get_lib_cells -of_objects [get_cells -of_objects $pin]] \
                 [get_property $pin lib_pin_name] max_transition]
    if {$value ne "" && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  if {$limit ne ""} {
    dict set pin_limit $name [list max_transition $limit]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "FLOW ERROR: $name has [llength $driver] drivers inside the level"
    exit 1
  }
  set limit [liberty_limit [get_lib_cells -of_objects [get_cells -of_objects $driver]] \
               [get_property $driver lib_pin_name] max_capacitance]
  if {$limit eq ""} {
    puts "FLOW ERROR: no max_capacitance for [get_full_name $driver], the driver of $name"
    exit 1
  }
  dict set pin_limit $name [list max_capacitance [expr {$limit - [dict get $inner_load $name] * 1e-15}]]
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
set channel [open $model_lib]
set lines [split [read $channel] "\n"]
close $channel
set text [join $lines "\n"]
regexp {time_unit\s*:\s*"1([pn]s)"} $text -> time_unit
regexp {capacitive_load_unit\s*\(\s*1\s*,\s*([pf]f)\s*\)} [string tolower $text] -> load_unit
set time_scale [dict get {ps 1.0 ns 1e-3} $time_unit]
set model_scale [dict create max_transition [expr {$time_scale * 1e12}] \
                   max_capacitance [dict get {ff 1e15 pf 1e12} $load_unit]]

# The value at a load, linear between the points of a table and beyond
# its ends
proc table_at {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each values line of a check is replaced by the measured check. Each
# clock-to-output and combinational table is moved so that it gives the
# measured arrival at the load timed here. The view's output pin carries
# the load inside the level as its capacitance, and the timer above adds it
# to the load of the net, so the table is read at the driver's whole load
# as here.
# The fast view serves hold above, so it takes the earliest arrival, and
# the slow and typical views take the latest.
#
# Every table is then kept a guard band on its safe side: arrivals earlier
# in the fast view and later in the others, and checks larger. The level
# above reads the tables at its own loads and edges, between the points at
# which they were measured, and the clock pin's wire is lumped into the
# arcs. Read so at the top, the partition's fast view came out 1.4 ps
# optimistic at an output against flat timing of the same netlists in two
# builds, while it matched its own netlist at the partition's loads.
set early [expr {$corner eq "FF"}]
set guard_ps 3.0
set view {}
set slew_index [join [lmap slew $check_slews {format %.5f [expr {$slew * $time_scale}]}] {, }]
set template ""
set changed {}
set unmeasured {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    catch {unset related type table}
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  regexp {timing_type : (\w+);} $line -> type
  if {[regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\)(.*)$} $line -> indent name rest]
      && [info exists related] && [regexp {^(setup|hold)_} $type]} {
    set key [list $pin $related $type [lindex [split $name _] 0]]
    if {[dict exists $check_value $key] && [llength [dict get $check_value $key]] == [llength $check_slews]} {
      lappend view "$indent$name\(check_template\)$rest"
      set line "$indent  index_1(\"$slew_index\");"
      set table $name
    }
  }
  regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> points]} {
    set index [split [string map {" " ""} $points] ","]
  }
  if {[info exists table] && [info exists related] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set edge [lindex [split [regsub {cell_} $table ""] _] 0]
    set key [list $pin $related $type $edge]
    if {$table in {rise_constraint fall_constraint} && [regexp {^(setup|hold)_} $type]} {
      if {[dict exists $check_value $key] && [llength [dict get $check_value $key]] == [llength $check_slews]} {
        set measured [dict get $check_value $key]
        set line "$head[join [lmap value $measured {format %.5f [expr {($value + $guard_ps) * $time_scale}]}] ,]$tail"
        dict set changed $key [expr {[lindex $measured [lsearch $check_slews 40]] + $guard_ps - $values / $time_scale}]
      } else {
        lappend unmeasured $key
      }
    } elseif {[regexp {_edge$|^combinational$} $type] && $table in {cell_rise cell_fall}} {
      if {$type eq "combinational"} {
        set measured $through
      } else {
        set measured $arrival
      }
      if {![dict exists $measured $key max] || ![dict exists $measured $key min]} {
        lappend unmeasured $key
      } else {
        set target [expr {([dict get $measured $key [expr {$early ? "min" : "max"}]]
                           + ($early ? -$guard_ps : $guard_ps)) * $time_scale}]
        set load [expr {[dict get $timed_load $pin] * [dict get $model_scale max_capacitance] / 1e15}]
        set values [split $values ","]
        set shift [expr {$target - [table_at $index $values $load]}]
        set moved {}
        foreach value $values {
          lappend moved [format %.5f [expr {$value + $shift}]]
        }
        set line "$head[join $moved ,]$tail"
        dict set changed $key [expr {$shift / $time_scale}]
      }
    }
    unset table
  }
  lappend view $line
  if {$template eq "" && [regexp {^(\s*)lu_table_template\(} $line -> template_indent]} {
    set template open
  } elseif {$template eq "open" && [regexp {^\s*\}} $line]} {
    lappend view "${template_indent}lu_table_template(check_template) \{" \
      "$template_indent  variable_1 : constrained_pin_transition;" "$template_indent  index_1(\"$slew_index\");" "$template_indent\}"
    set template done
  }
  if {[regexp {^\s*direction : } $line] && [dict exists $pin_limit $pin]} {
    lassign [dict get $pin_limit $pin] attribute limit
    lappend view "[regsub {\S.*} $line ""]$attribute : [format %.4f [expr {$limit * [dict get $model_scale $attribute]}]];"
  }
}

set note "Generated by flow/views.tcl from the routed $design at $corner, [expr {$early ? "earliest" : "latest"}] clock-to-output"
set at [lsearch -regexp $view {^\s*comment\s*:}]
set view [lreplace $view $at $at "  comment : \"$note\";"]
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file [join $view "\n"]
close $file
file delete $model_lib

# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
foreach kind {cell constraint} {
  set low ""
  set high ""
  dict for {key change} $changed {
    if {[regexp {edge$|^combinational$} [lindex $key 2]] != ($kind eq "cell")} {
      continue
    }
    if {$low eq "" || $change < [lindex $low 0]} {
      set low [list $change $key]
    }
    if {$high eq "" || $change > [lindex $high 0]} {
      set high [list $change $key]
    }
  }
  if {$low ne ""} {
    puts [format "VIEW %-10s change from the written model %+.1f ps (%s) to %+.1f ps (%s)" $kind \
            [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
  }
}
puts "VIEW $design $corner: [dict size $changed] tables, [dict size $pin_limit] pin limits, guard band $guard_ps ps"

# A check against a clock that the pin's own input delay does not reach,
# such as an asynchronous one, or an output whose delay is set against
# such a clock, is timed by no path here. It keeps the nominal latest
# value of write_timing_model.
if {[llength $unmeasured] > 0} {
  puts "VIEW [llength $unmeasured] tables kept as written, such as [lindex $unmeasured 0]"
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
