# ============================================================================
# floorplan_top.tcl  Top outline, partition row, SRAM strip and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/1_synth.v
read_constraints $::env(SDC)
check_constraints floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# Partition pins sit on M4, M5 and M6 tracks counted from the partition's
# own origin, so partition origins keep to 0.192 um, the common multiple of
# those pitches.
set grid 0.192
proc snap {value} {
  global grid
  expr {round($value / $grid) * $grid}
}
proc snap_up {value} {
  global grid
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}

set partitions  [instances_of ec_part]
set init_tables [instances_of fakeram7_256x256]
set buffers     [instances_of fakeram_256x128]
if {[llength $partitions] != 4 || [llength $init_tables] != 1 || [llength $buffers] != 2} {
  utl::error FLW 30 "expected 4 partitions, 1 init table and 2 merger buffers, found\
    [llength $partitions], [llength $init_tables] and [llength $buffers]"
}
set init_table [lindex $init_tables 0]

# ----------------------------------------------------------------------------
# Outline from the partition abstract
# ----------------------------------------------------------------------------
set part_master [[lindex $partitions 0] getMaster]
set part_width  [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

set margin      [snap $::env(TOP_MARGIN)]
set channel     [snap $::env(TOP_CHANNEL)]
set core_margin $::env(CORE_MARGIN)
set halo        $::env(MACRO_HALO)

# The SRAMs stand upright in the south strip, never turned by 90 degrees,
# so the strip is as tall as the tallest SRAM plus its keep-out and a band
# of rows under the partitions.
set sram_height 0.0
foreach inst [concat $init_tables $buffers] {
  set sram_height [expr {max($sram_height, [um [[$inst getMaster] getHeight]])}]
}
set strip_top   [snap [expr {$core_margin + $sram_height + 2 * $halo + $::env(TOP_STRIP_SPACE)}]]
set die_width   [snap [expr {2 * $margin + 4 * $part_width + 3 * $channel}]]
set die_height  [snap [expr {$strip_top + $part_height + $margin}]]

puts [format "FLOORPLAN partition %.3f x %.3f um, channel %.3f um, margin %.3f um" \
  $part_width $part_height $channel $margin]
puts [format "FLOORPLAN strip %.3f um, die %.3f x %.3f um" $strip_top $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions in a row
# ----------------------------------------------------------------------------
set index 0
foreach inst $partitions {
  set x [snap [expr {$margin + $index * ($part_width + $channel)}]]
  place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation R0
  incr index
}

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------
# The merger buffers face each other across one pin channel at the centre,
# near the stream output pins. The init table stands west of them with its
# pins toward the context-init logic under the western partitions.
set centre   [expr {$die_width / 2.0}]
set pin_gap  $::env(PIN_CHANNEL)
set buffer_0 [lindex $buffers 0]
set buffer_1 [lindex $buffers 1]
set sram_y   [snap_up $core_margin]

set buffer_0_x [snap [expr {$centre - $pin_gap / 2.0 - [um [[$buffer_0 getMaster] getWidth]]}]]
set buffer_1_x [snap [expr {$centre + $pin_gap / 2.0}]]
set init_x     [snap [expr {$buffer_0_x - 2 * $pin_gap - [um [[$init_table getMaster] getWidth]]}]]
place_macro -macro_name [$buffer_0 getName] -location [list $buffer_0_x $sram_y] -orientation MY
place_macro -macro_name [$buffer_1 getName] -location [list $buffer_1_x $sram_y] -orientation R0
place_macro -macro_name [$init_table getName] -location [list $init_x $sram_y] -orientation R0

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pass-through pins at the partitions' heights
# ----------------------------------------------------------------------------
proc pass_pin {top_port inst part_pin x} {
  set iterm [$inst findITerm $part_pin]
  set box   [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  place_pin -pin_name $top_port -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
}

set west_part [lindex $partitions 0]
set east_part [lindex $partitions end]
foreach port [get_ports me_in_*] {
  set name [get_name $port]
  pass_pin $name $west_part $name 0
}
foreach port [get_ports me_out_*] {
  set name [get_name $port]
  pass_pin $name $east_part $name $die_width
}

# ----------------------------------------------------------------------------
# South and north pins
# ----------------------------------------------------------------------------
# Each quantizer input lies under its partition, the stream output at the
# centre, and the register port and TAP on the north edge.
place_pin -pin_name core_clk -layer $::env(SOUTH_LAYER) -location [list $centre 0] -force_to_die_boundary

set index 0
foreach inst $partitions {
  set box [$inst getBBox]
  set_io_pin_constraint -pin_names [get_ports qz${index}_*] \
    -region bottom:[um [$box xMin]]-[um [$box xMax]]
  incr index
}
set_io_pin_constraint -pin_names [get_ports axis_*] \
  -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}]

# The chip's scan_in pins lie under the first partition's scan inputs, which
# they meet: from the south centre, those wires ran up to 480 um unbuffered,
# with about 390 ps of slew at u_part0. The scan_out pins lie at the south
# centre, just east of the stream output, where the top chains end among
# the top's registers. The scan outputs are timed in the functional modes
# from the chains' end latches, which stand beside the pins, so the latches
# are port registers and must be clocked with the others. Under the last
# partition, about 200 um east of the top's logic, their leaf was reached
# over a long wire that repair buffered twice, and sign-off read their clock
# 127 ps after the port registers' mean against a port skew limit of 59 ps.
proc scan_pins_under {inst direction} {
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[string match ${direction}* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set ports [get_ports ${direction}*]
  if {[llength $pin_x] != [llength $ports]} {
    utl::error FLW 31 "[$inst getName] has [llength $pin_x] $direction pins for [llength $ports] $direction ports"
  }
  set_io_pin_constraint -pin_names $ports \
    -region bottom:[expr {[tcl::mathfunc::min {*}$pin_x] - 10}]-[expr {[tcl::mathfunc::max {*}$pin_x] + 10}]
}

set scan_partitions $::env(TOP_SCAN_PARTITIONS)
scan_pins_under [$block findInst [lindex $scan_partitions 0]] scan_in
set_io_pin_constraint -pin_names [get_ports scan_out*] \
  -region bottom:[expr {$centre + 44}]-[expr {$centre + 60}]

set north_pins {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[regexp {^(qz[0-3]_|axis_|me_in_|me_out_|scan_in|scan_out|core_clk$)} $name]} {
    continue
  }
  if {[regexp {^(reg_|cfg_|tck$|tms$|tdi$|tdo$|trst_n$)} $name]} {
    lappend north_pins $port
  } else {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$centre - 80}]-[expr {$centre + 80}]
place_pins -hor_layers M4 -ver_layers $::env(SOUTH_LAYER) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
