# ============================================================================
# floorplan_part.tcl  Partition outline, macros, pins, fence and taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/1_synth.v
read_constraints $::env(SDC)
check_constraints floorplan

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "cell $name is not in the kit views"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Core size from the synthesized area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [find_master SDF${edge}${drive}_ASAP7_75t_${vt}]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

set reserve     $::env(BUFFER_RESERVE)
set util        [expr {$::env(CORE_UTIL_PCT) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set cell_plan   [expr {($cell_area + $scan_area) * (1.0 + $reserve)}]
set core_plan   [expr {$cell_plan / $util + $macro_area}]
set rows        [expr {int(ceil(sqrt($core_plan / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]

# Taps stand every TAP_DISTANCE um in each row, with an end cap at each end.
set tap_area    [master_area [find_master $::env(TAP_CELL)]]
set tap_count   [expr {int($rows * (ceil($core_height * $aspect / $::env(TAP_DISTANCE)) + 2))}]
set cell_plan   [expr {$cell_plan + $tap_count * $tap_area}]
set core_width  [expr {ceil(($cell_plan / $util + $macro_area) / $core_height / $site_width) * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "FLOORPLAN cells %.1f um2, scan flops +%.1f um2, reserve %.0f%%, taps %d" \
  $cell_area $scan_area [expr {100 * $reserve}] $tap_count]
puts [format "FLOORPLAN macros %.1f um2, core %.3f x %.3f um (%.2f:1), die %.3f x %.3f um" \
  $macro_area $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros along the north edge
# ----------------------------------------------------------------------------
# Each role is found by its macro cell and the unit in its instance path.
proc find_macro {role master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*${role}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one $master_name in unit $role, found [llength $found]"
  }
  return [lindex $found 0]
}

set header_fifo  [find_macro hdr_fifo  fakeram_256x64]
set coef_buffer  [find_macro coef_buf  fakeram_256x64]
set neighbor_row [find_macro nbr_row   fakeram_256x64]
set context      [find_macro ctx_store fakeregfile_128x64]
set output_fifo  [find_macro out_fifo  fakeram_256x64]

proc width_of {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}
proc height_of {inst} {
  global dbu
  expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# Pins of a fakeram are on its west edge, so the west macro of each pair
# is mirrored (MY) and the pair faces one channel. The macros stand flush
# with the west and east core edges, and the rest of the width is split
# between the two logic channels that separate the groups.
set channel $::env(PIN_CHANNEL)
set west_group   [expr {[width_of $header_fifo] + $channel + [width_of $coef_buffer]}]
set middle_group [expr {[width_of $neighbor_row] + $channel + [width_of $context]}]
set east_group   [width_of $output_fifo]
set group_gap    [expr {($core_ux - $core_lx - $west_group - $middle_group - $east_group) / 2.0}]
if {$group_gap < 2 * $::env(MACRO_HALO)} {
  utl::error FLW 3 "core too narrow for the macro row: gap [format %.2f $group_gap] um"
}

# Origins sit on a 2.16 um grid from the core origin, the common multiple of
# the row height and the M4 pitch, so every macro pin lands on an M4 track.
set macro_grid 2.16
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}
proc top_y {inst} {
  global core_ly core_uy macro_grid
  expr {$core_ly + [snap_down [expr {$core_uy - $core_ly - [height_of $inst]}] $macro_grid]}
}
proc snap_x {x} {
  global core_lx site_width
  expr {$core_lx + [snap_down [expr {$x - $core_lx}] $site_width]}
}

set x $core_lx
place_macro -macro_name [$header_fifo getName] -location [list $x [top_y $header_fifo]] -orientation MY
set x [snap_x [expr {$x + [width_of $header_fifo] + $channel}]]
place_macro -macro_name [$coef_buffer getName] -location [list $x [top_y $coef_buffer]] -orientation R0
set x [snap_x [expr {$x + [width_of $coef_buffer] + $group_gap}]]
place_macro -macro_name [$neighbor_row getName] -location [list $x [top_y $neighbor_row]] -orientation MY
set x [snap_x [expr {$x + [width_of $neighbor_row] + $channel}]]
place_macro -macro_name [$context getName] -location [list $x [top_y $context]] -orientation R0
set x [snap_x [expr {$core_ux - [width_of $output_fifo]}]]
place_macro -macro_name [$output_fifo getName] -location [list $x [top_y $output_fifo]] -orientation R0

set macro_bottom $core_uy
foreach inst [list $header_fifo $coef_buffer $neighbor_row $context $output_fifo] {
  set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------
# The halo cuts the rows around each macro, which is the keep-out, and the
# cut rows get an end cap beside the macro.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Pass-through pins, west and east at equal heights
# ----------------------------------------------------------------------------
# Even bits on M4 every second track, odd bits on M6 every second track,
# in a band that starts one micron below the macro keep-out.
set band_top [expr {$macro_bottom - $::env(MACRO_HALO) - 1.0}]
set layer_low  [lindex $::env(PASS_LAYERS) 0]
set layer_high [lindex $::env(PASS_LAYERS) 1]
set low_pitch  [expr {2 * [[[ord::get_db_tech] findLayer $layer_low] getPitch] / double($dbu)}]
set high_pitch [expr {2 * [[[ord::get_db_tech] findLayer $layer_high] getPitch] / double($dbu)}]

proc place_pass_pin {index y layer} {
  global die_width
  if {$index == 256} {
    set suffix valid
  } else {
    set suffix "data\[$index\]"
  }
  place_pin -pin_name me_in_$suffix  -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name me_out_$suffix -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

for {set bit 0} {$bit < 256} {incr bit} {
  set k [expr {$bit / 2}]
  if {$bit % 2 == 0} {
    place_pass_pin $bit [expr {$band_top - $k * $low_pitch}] $layer_low
  } else {
    place_pass_pin $bit [expr {$band_top - $k * $high_pitch}] $layer_high
  }
}
place_pass_pin 256 [expr {$band_top - 128 * $low_pitch}] $layer_low
set band_bottom [expr {$band_top - 128 * $high_pitch}]

# ----------------------------------------------------------------------------
# South edge pins
# ----------------------------------------------------------------------------
# Quantizer input in the west third, bitstream output in the east third,
# the clock at the centre and every other port in the middle.
set third [expr {$die_width / 3.0}]
place_pin -pin_name core_clk -layer $::env(SOUTH_LAYER) -location [list [expr {$die_width / 2.0}] 0] \
  -force_to_die_boundary

set quantizer_pins [get_ports qz_*]
set stream_pins    [get_ports bs_*]
set other_pins     {}
foreach port [get_ports *] {
  if {![regexp {^(qz_|bs_|me_in_|me_out_|core_clk$)} [get_name $port]]} {
    lappend other_pins $port
  }
}
set_io_pin_constraint -pin_names $quantizer_pins -region bottom:0-$third
set_io_pin_constraint -pin_names $stream_pins -region bottom:[expr {2 * $third}]-$die_width
set_io_pin_constraint -pin_names $other_pins -region bottom:$third-[expr {2 * $third}]
place_pins -hor_layers $layer_low -ver_layers $::env(SOUTH_LAYER) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Pass-through register fence
# ----------------------------------------------------------------------------
# The stage's registers are found from the pass-through output ports, each
# driven by its register directly or through one inverter.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc pass_register {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach step {port inverter} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set pass_registers {}
foreach port [get_ports me_out_*] {
  set register [pass_register [get_name $port]]
  if {$register eq ""} {
    utl::error FLW 4 "port [get_name $port] is not driven by a register"
  }
  lappend pass_registers $register
}
if {[llength $pass_registers] != 257} {
  utl::error FLW 5 "found [llength $pass_registers] pass-through registers, expected 257"
}

set fence_area 0.0
foreach register $pass_registers {
  regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(\w+)$} [[$register getMaster] getName] -> edge drive vt
  set fence_area [expr {$fence_area + [master_area [find_master SDF${edge}${drive}_ASAP7_75t_${vt}]]}]
}
set fence_area   [expr {$fence_area / $::env(FENCE_DENSITY)}]
set fence_height [expr {$band_top - $band_bottom}]
set fence_width  [expr {$fence_area / $fence_height}]
set fence_x      [snap_x [expr {($core_lx + $core_ux - $fence_width) / 2.0}]]
set fence_y      [expr {$core_ly + [snap_down [expr {$band_bottom - $core_ly}] $row_height]}]
set fence_width  [expr {ceil($fence_width / $site_width) * $site_width}]
set fence_height [expr {ceil($fence_height / $row_height) * $row_height}]

set region [odb::dbRegion_create $block pass_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
  [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($fence_y + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region pass_registers]
foreach register $pass_registers {
  $group addInst $register
}
puts [format "FLOORPLAN fence %.2f x %.2f um at (%.2f, %.2f) for %d registers" \
  $fence_width $fence_height $fence_x $fence_y [llength $pass_registers]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
