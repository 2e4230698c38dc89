# ============================================================================
# eco_nets_top.tcl  Top ECO: port buffers, repeaters on long nets, end latches' clock
# ============================================================================

# The top's nets between the ports and the partitions run for hundreds of
# micrometres, and the router puts long spans of them on M2 and M3 (46 and
# 36 ohm/um in the platform's figures). After the timing ECO of the third
# closing run, the one setup miss (core_rst_n to u_part3, 463 um) lost
# 126 ps in three wire spans of 128 to 144 um, one with 71 um on M2, and
# arrived with a 123.5 ps edge; the ECO's setup repair could not rebuffer
# it (makeBufferedNet failed on its drivers). This stage takes every routed
# net longer than ECO_NET_LENGTH um on a path whose setup slack is under the
# ECO's goal, and splits the span from the path's driver to the path's
# load with repeaters (ECO_NET_BUFFER) placed on the straight line between
# them, one for every ECO_NET_SPAN um begun beyond the first. The net's
# other loads stay on the driver. Port nets are not split, so that each
# port keeps its own buffer, but a port's buffer that placement left far
# from its port is first moved beside it (below). Only the new or moved
# cells are legalized, and only the nets on them and on their neighbours
# are routed again, as in the timing ECO (eco.tcl), whose script the
# partition's stamps include and which is therefore not shared here. The
# same stage moves the top chains' end latches up their clock tree by one
# level (below).
source $::env(FLOW_DIR)/corners_top.tcl
set in_db  $::env(ECO_NETS_IN)
set out_db $::env(ECO_NETS_OUT)
set stage  [file rootname [file tail $out_db]]
set out     [file dirname $out_db]
set reports $out/reports
file mkdir $reports

load_top_corners $in_db
set ::clock_tree_built 1
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set goal  $::env(ECO_SETUP_MARGIN)

# Extraction in a session of its own, as in the timing ECO (eco.tcl)
proc extract_and_read {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(SDC)
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Routed length of a net's wire by layer, in um, as a dict
proc wire_lengths {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0])
                                         + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  dict map {layer length} $lengths {expr {$length / $dbu}}
}

proc format_lengths {lengths} {
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend text [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  join $text ", "
}

proc total_length {lengths} {
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  return $total
}

proc report_slacks {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "%s: setup %.2f ps, hold %.2f ps, %d pins over their slew limit" \
    $label $setup $hold [sta::max_slew_violation_count]]
  list $setup $hold
}

# ----------------------------------------------------------------------------
# Placement and routing of the new cells
# ----------------------------------------------------------------------------
# Only the new cells move, with a site free on each side (DRT-1231, as in
# the timing ECO). The nets on them and on every cell within 2 um of them
# are routed again.
proc place_and_route {new_cells touched label} {
  global block dbu stage reports
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set reach [expr {round(2.0 * $dbu)}]
  foreach cell $new_cells {
    set box [[$block findInst $cell] getBBox]
    puts [format "%s: %s at %.2f %.2f" $stage $cell [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      set near [$inst getBBox]
      if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: $label, [llength $new_cells] new cells, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_${label}_congestion.rpt

  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
  set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
  set_thread_count $::env(ROUTE_THREADS)
  # A pin left without an access point has its net's wire destroyed too,
  # and the router runs once more.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/${stage}_${label}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt >= 2 || [llength $pins] == 0} {
      utl::error FLW 91 "routing of the $label cells failed: $message"
    }
    foreach {line pin_name} $pins {
      set iterm [$block findITerm [string map {\\ ""} $pin_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 92 "routing of the $label cells failed on $pin_name, which names no connected pin"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set_thread_count $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Port buffers beside their ports
# ----------------------------------------------------------------------------
# Placement pulls a port's buffer towards its loads. On the layout of the
# RTL repairs the buffer of core_rst_n sat 89 um above its port on the
# south edge, so the port's own driver, a BUFx2 in the constraints, drove
# that wire: 74 ps with a 143 ps edge on the path into u_part3. Moved beside
# the port in a trial on the routed top, the same path gained 33 ps. Every
# input port that starts a path under the setup goal, and whose one load is
# a buffer farther than ECO_PORT_REACH um from the port, has that buffer
# moved to the port; the buffer's nets are then routed again and the
# database extracted afresh, before the spans are measured.
extract_and_read $in_db $out/${stage}_1.spef
set_dont_use $::env(SYNTH_DONT_USE)
lassign [report_slacks "$stage before"] setup_before hold_before
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -slack_max $goal \
  -fields {fanout cap slew} -digits 1 > $reports/${stage}_before.rpt

proc port_buffers {} {
  global block dbu goal
  set core [$block getCoreArea]
  set moves [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $goal -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $start]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$bterm getNet] getITerms] NULL]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $moves [$inst getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set ib [$inst getBBox]
    set ix [expr {([$ib xMin] + [$ib xMax]) / 2}]
    set iy [expr {([$ib yMin] + [$ib yMax]) / 2}]
    set distance [expr {(abs($px - $ix) + abs($py - $iy)) / $dbu}]
    if {$distance <= $::env(ECO_PORT_REACH)} {
      continue
    }
    # The cell's centre goes to the port, held inside the core; the
    # legalizer then finds the nearest free sites.
    set w [[$inst getMaster] getWidth]
    set h [[$inst getMaster] getHeight]
    set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
    set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
    dict set moves [$inst getName] [list $x $y $distance [get_full_name $start] [get_property $path slack]]
  }
  return $moves
}

set port_moves [port_buffers]
puts "$stage: [dict size $port_moves] port buffers farther than $::env(ECO_PORT_REACH) um from their ports on paths under the setup goal"
if {[dict size $port_moves] > 0} {
  global_route -start_incremental
  dict for {name move} $port_moves {
    lassign $move x y distance port slack
    puts [format "%s: %s, buffer of %s, %.1f um from its port, slack %.2f ps: moved beside the port" \
      $stage $name $port $distance $slack]
    [$block findInst $name] setLocation [expr {int($x)}] [expr {int($y)}]
  }
  place_and_route [dict keys $port_moves] [dict create] ports
  write_db $out/${stage}_ports.odb
  extract_and_read $out/${stage}_ports.odb $out/${stage}_ports.spef
  report_slacks "$stage after the port buffers"
}

# ----------------------------------------------------------------------------
# Spans to split
# ----------------------------------------------------------------------------

# Centre of a pin of an instance, in um
proc pin_location {name} {
  global block dbu
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 90 "$name names no instance pin"
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Each span is a net, the path's driver pin on it and the path's load pin,
# in the order of the paths' slacks; a net is split once.
set spans [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $goal -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack] {
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq ""} {
      set previous {}
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$previous ne {} && $net ne "" && $net ne "NULL" && [lindex $previous 1] eq [get_full_name $net]} {
      set name [get_full_name $net]
      set db_net [$block findNet $name]
      if {![dict exists $spans $name] && $name ni $::env(ECO_NET_SKIP) && $db_net ne "NULL" && ![$db_net isSpecial]
          && [$db_net getSigType] ne "CLOCK" && [llength [$db_net getBTerms]] == 0} {
        set lengths [wire_lengths $db_net]
        if {[total_length $lengths] >= $::env(ECO_NET_LENGTH)} {
          dict set spans $name [list [lindex $previous 0] [get_full_name $pin] $lengths]
        }
      }
    }
    if {$net ne "" && $net ne "NULL"} {
      set previous [list [get_full_name $pin] [get_full_name $net]]
    } else {
      set previous {}
    }
  }
}
puts "$stage: [dict size $spans] nets longer than $::env(ECO_NET_LENGTH) um on paths under the setup goal"

# Setup slack through each span's load, to judge its repeaters by
proc slack_through {pin_name} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pin_name]] 0]
  if {$path eq ""} {
    utl::error FLW 96 "no timed path through $pin_name"
  }
  get_property $path slack
}
set span_slack [dict create]
dict for {name span} $spans {
  dict set span_slack $name [slack_through [lindex $span 1]]
}

# Removal checks from the ports. In the test modes the tester drives the
# resets, so core_rst_n is timed into the core reset synchronizer's
# asynchronous clears, against the port reference that the constraints
# take from the mean clock arrival at the top's registers. The fourth
# closing run's flat timing of the chip's netlists, whose mean counts the
# partitions' registers too, put that reference 25.3 ps earlier at SS and
# read removal -10.20 ps at u_core_reset.release_n[0] and [1], where the
# top's sign-off read +15.12 ps; their recovery slack was +481 ps. Each
# such check under ECO_REMOVAL_MARGIN ps gets a chain of ECO_REMOVAL_BUFFER
# cells in front of its pins, one for every ECO_REMOVAL_STEP ps begun of
# the shortfall, so that it passes against either reference. The chain is
# sized on a fresh extraction after the repeaters, which speed the reset
# net (release 1.0 sized it before them and ended at +25.2 ps at FF), and
# grows once more if the first chain leaves a check short.
proc removal_checks {} {
  set removal [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_REMOVAL_MARGIN) \
      -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set end   [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end lib_pin_name] ni {RESETN SETN}
        || [llength [get_ports -quiet [get_full_name $start]]] == 0} {
      continue
    }
    # Pins are kept as the timer's objects: the registers' names hold
    # brackets that the database writes escaped.
    set net [get_full_name [get_nets -of_objects $end]]
    set slack [get_property $path slack]
    if {[dict exists $removal $net]} {
      lassign [dict get $removal $net] pins worst
      if {$end ni $pins} {
        lappend pins $end
      }
      dict set removal $net [list $pins [expr {min($worst, $slack)}]]
    } else {
      dict set removal $net [list [list $end] $slack]
    }
  }
  return $removal
}

proc pin_names {pins} {
  join [lmap pin $pins {get_full_name $pin}] " "
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental

# End latches of the top chains
# The top chains' end latches drive scan_out, so in the functional and
# capture modes they are port registers, which sign-off wants within 5% of
# the period of the port registers' mean clock arrival. The third closing
# run's top had them 75.0 ps after that mean at SS (limit 58.8 ps): they
# share one leaf with two other sinks, 43 ps after the leaf buffer's input
# at SS in the flow's extraction, while the port registers sit early in the
# register tree. Each end latch's clock pin is moved from its leaf net to
# the net that drives its leaf buffer, which passes within 2 um of the
# latches. The latches then close earlier, which adds to hold at their D
# pins and takes from their setup; the stage reports both.
set latch_nets [dict create]
set latch_pins [get_pins -quiet scan_lockup_?/CLK]
set latches_before [lmap pin $latch_pins {get_property $pin arrival_max_rise}]
foreach pin $latch_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  set leaf  [$iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 94 "[get_full_name $pin] is not on a leaf driven by a clock buffer"
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  dict set latch_nets [$leaf getName] $leaf
  dict set latch_nets [$parent getName] $parent
  puts "$stage: [get_full_name $pin] moved from [$leaf getName] to [$parent getName]"
}
if {[llength $latches_before] > 0} {
  puts [format "%s: end latches at %.1f ps (mean) before, on the extraction at SS" $stage [mean $latches_before]]
}

# Repeaters
set new_cells {}
set span_cells [dict create]
set index 0
dict for {name span} $spans {
  lassign $span driver load lengths
  set length [total_length $lengths]
  set count  [expr {max(1, int(ceil($length / $::env(ECO_NET_SPAN))) - 1)}]
  lassign [pin_location $driver] x0 y0
  lassign [pin_location $load] x1 y1
  puts [format "%s: %s, %s to %s, routed %.1f um (%s): %d repeaters" $stage $name $driver $load \
    $length [format_lengths $lengths] $count]
  # From the load back to the driver, each repeater driving the one after it
  for {set k $count} {$k >= 1} {incr k -1} {
    set x [expr {$x0 + ($x1 - $x0) * $k / ($count + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / ($count + 1.0)}]
    # insert_buffer appends a number to the names that it is given.
    set prefix eco_net_${index}_${k}_
    insert_buffer -buffer_cell $::env(ECO_NET_BUFFER) -load_pins [get_pins $load] \
      -location [list $x $y] -buffer_name $prefix -net_name ${prefix}net
    set cell [get_full_name [get_cells ${prefix}*]]
    if {[llength $cell] != 1} {
      utl::error FLW 93 "no single repeater named ${prefix}*: $cell"
    }
    lappend new_cells $cell
    dict lappend span_cells $name $cell
    set load $cell/A
  }
  incr index
}

if {[llength $new_cells] > 0 || [dict size $latch_nets] > 0} {
  puts "$stage: [llength $new_cells] repeaters, [llength $latch_pins] end latches moved"
  place_and_route $new_cells $latch_nets repeaters
  write_db $out/${stage}_repeaters.odb
  extract_and_read $out/${stage}_repeaters.odb $out/${stage}_repeaters.spef
  report_slacks "$stage after the repeaters"
} else {
  global_route -end_incremental
}

# Repeaters that leave their path slower
# A span routed on M4 and above is fast already, and a repeater then adds
# its own delay: release 1.1's reset net to u_part3 ran 96 to 145 um, mostly
# on M4, and its three repeaters took setup from +3.55 to -13.46 ps. Each
# span's repeaters stay only if the slack through its load has not fallen.
# Taking them out of the routed database stopped global routing (GRT-0703,
# with remove_buffers), so the stage starts again in a fresh session with
# those nets skipped; ECO_NET_SKIP in the settings holds the nets that this
# measurement has already ruled out.
set reverted {}
dict for {name span} $spans {
  set load  [lindex $span 1]
  set after [slack_through $load]
  set kept  [expr {$after >= [dict get $span_slack $name]}]
  puts [format "%s: %s, slack through %s %.2f -> %.2f ps, repeaters %s" $stage $name $load \
    [dict get $span_slack $name] $after [expr {$kept ? "kept" : "not kept"}]]
  if {!$kept} {
    lappend reverted $name
  }
}
if {[llength $reverted] > 0} {
  if {[info exists ::env(ECO_NET_RETRY)]} {
    utl::error FLW 98 "repeaters slow [join $reverted {, }] again after a restart"
  }
  puts "$stage: starting again with [join $reverted {, }] skipped"
  set code [catch {
    exec env ECO_NET_RETRY=1 ECO_NET_SKIP=[concat $::env(ECO_NET_SKIP) $reverted] \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/eco_nets_top.tcl >@ stdout 2>@ stderr
  } message]
  if {$code} {
    utl::error FLW 99 "the restarted stage failed: $message"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Delay chains at the reset pins
# ----------------------------------------------------------------------------
set removal_pins {}
set chain_cells {}
for {set round 1} {$round <= 2} {incr round} {
  set removal [removal_checks]
  dict for {net entry} $removal {
    lassign $entry pins worst
    puts [format "%s: removal %.2f ps at %s on %s, from a port" $stage $worst [pin_names $pins] $net]
  }
  puts "$stage: [dict size $removal] nets with removal checks from the ports under $::env(ECO_REMOVAL_MARGIN) ps"
  if {[dict size $removal] == 0} {
    break
  }

  # Each chain is placed at the mean of its pins, and a second round adds
  # its cells between the first round's chain and the pins.
  global_route -start_incremental
  set new_cells {}
  dict for {net entry} $removal {
    lassign $entry pins worst
    set count [expr {int(ceil(($::env(ECO_REMOVAL_MARGIN) - $worst) / double($::env(ECO_REMOVAL_STEP))))}]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    puts [format "%s: %d %s in front of %s" $stage $count $::env(ECO_REMOVAL_BUFFER) [pin_names $pins]]
    set loads $pins
    for {set k 1} {$k <= $count} {incr k} {
      set prefix eco_removal_${round}_${index}_${k}_
      insert_buffer -buffer_cell $::env(ECO_REMOVAL_BUFFER) -load_pins $loads \
        -location [list $x $y] -buffer_name $prefix -net_name ${prefix}net
      set cell [get_full_name [get_cells ${prefix}*]]
      if {[llength $cell] != 1} {
        utl::error FLW 95 "no single delay cell named ${prefix}*: $cell"
      }
      lappend new_cells $cell
      set loads [get_pins $cell/A]
    }
    foreach pin $pins {
      if {$pin ni $removal_pins} {
        lappend removal_pins $pin
      }
    }
    incr index
  }
  place_and_route $new_cells [dict create] removal_$round
  lappend chain_cells {*}$new_cells
  write_db $out/${stage}_removal_$round.odb
  extract_and_read $out/${stage}_removal_$round.odb $out/${stage}_removal_$round.spef
}
write_db $out_db

# ----------------------------------------------------------------------------
# Result on a fresh extraction
# ----------------------------------------------------------------------------
extract_and_read $out_db $out/${stage}_2.spef
lassign [report_slacks "$stage after"] setup_after hold_after
set latch_pins [get_pins -quiet scan_lockup_?/CLK]
if {[llength $latch_pins] > 0} {
  puts [format "%s: end latches at %.1f ps (mean) after, on the extraction at SS" $stage \
    [mean [lmap pin $latch_pins {get_property $pin arrival_max_rise}]]]
  report_checks -path_delay min_max -through $latch_pins -group_path_count 1 -digits 1 \
    > $reports/${stage}_latches.rpt
  report_checks -path_delay min_max -to [get_pins scan_lockup_?/D] -group_path_count 1 -digits 1 \
    >> $reports/${stage}_latches.rpt
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $reports/${stage}_after.rpt
if {[llength $removal_pins] > 0} {
  report_checks -path_delay min -to $removal_pins -group_path_count [llength $removal_pins] \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/${stage}_removal.rpt
  foreach pin $removal_pins {
    set path [find_timing_paths -path_delay min -to $pin]
    puts [format "%s: removal %.2f ps at %s after" $stage [get_property $path slack] [get_full_name $pin]]
  }
}
puts [format "%s: setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" $stage \
  $setup_before $setup_after $hold_before $hold_after]
