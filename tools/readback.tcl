# ============================================================================
# readback.tcl  The top's hand-off views placed and timed in a chip
# ============================================================================
# Run by OpenROAD, one corner a session. Result lines start with
# "READBACK", and an input that cannot be used ends it with "READBACK ERROR".

proc stop {message} {
  puts "READBACK ERROR: $message"
  exit 1
}

foreach name {VIEW_DIR VIEW_CORNER READBACK_DIR KIT_DIR TECH_LEF CELL_LEFS LIBERTY} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set views  $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set out    $::env(READBACK_DIR)
file mkdir $out
set failures {}

# ----------------------------------------------------------------------------
# Kit and block views
# ----------------------------------------------------------------------------
set block_lef $views/ec_top.lef
set block_lib $views/ec_top_$corner.lib
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $block_lef $block_lib] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $block_lef
read_liberty $block_lib

# The BUFx2 that drives every input is the kit's, at the same corner
set driver_lib [lsearch -inline -glob $::env(LIBERTY) *INVBUF_RVT_SS_*]
if {$driver_lib eq ""} {
  stop "no INVBUF_RVT library in LIBERTY"
}
read_liberty [string map [list _SS_ _${corner}_] $driver_lib]

# ----------------------------------------------------------------------------
# Chip netlist
# ----------------------------------------------------------------------------
# One chip port for every signal pin of the abstract, bit for bit
set master [[ord::get_db] findMaster ec_top]
if {$master eq "NULL"} {
  stop "no ec_top macro in $block_lef"
}
set width {}
set direction {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
    stop "pin name not understood: $name"
  }
  set bits [expr {$bit eq "" ? 0 : $bit + 1}]
  if {![dict exists $width $base] || $bits > [dict get $width $base]} {
    dict set width $base $bits
  }
  dict lappend direction $base [string tolower [$mterm getIoType]]
}

set declarations {}
set connections {}
dict for {base bits} $width {
  set kinds [lsort -unique [dict get $direction $base]]
  if {[llength $kinds] != 1 || $kinds ni {input output}} {
    stop "$base has pins of direction $kinds"
  }
  if {$bits > 0 && [llength [dict get $direction $base]] != $bits} {
    stop "$base has [llength [dict get $direction $base]] pins for $bits bits"
  }
  lappend declarations "  $kinds [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]$base;"
  lappend connections ".$base\($base\)"
}
set chip_netlist $out/chip_$corner.v
set file [open $chip_netlist w]
puts $file "module chip ([join [dict keys $width] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  ec_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $chip_netlist
link_design chip

# ----------------------------------------------------------------------------
# Floorplan and block placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set space 20
set die_width [expr {$block_width + 4 * $space}]
set die_height [expr {$block_height + 4 * $space}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space $space [expr {$die_width - $space}] [expr {$die_height - $space}]] \
  -site asap7sc7p5t

set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "the floorplan has no rows"
}
set first_row [lindex $rows 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_x [[$first_row getBBox] xMin]
set row_y [[$first_row getBBox] yMin]
foreach row $rows {
  set row_y [expr {min($row_y, [[$row getBBox] yMin])}]
}

source $::env(KIT_DIR)/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set instance [$block findInst u_block]
set x [expr {$row_x + int(ceil($space * $dbu / double($site_width))) * $site_width}]
set y [expr {$row_y + int(ceil($space * $dbu / double($row_height))) * $row_height}]
$instance setOrient R0
$instance setOrigin $x $y
$instance setPlacementStatus FIRM

# Block inside the core, origin on the site and row grid
set core [$block getCoreArea]
set box [$instance getBBox]
if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
  lappend failures "block outside the core"
}
if {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $row_height != 0} {
  lappend failures "block origin off the site grid"
}
if {[$instance getPlacementStatus] ne "FIRM"} {
  lappend failures "block not fixed"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
puts [format "READBACK placement: block %.3f x %.3f um at (%.3f, %.3f) in a core of (%.3f, %.3f) to (%.3f, %.3f)" \
        $block_width $block_height [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Chip constraints
# ----------------------------------------------------------------------------
# Clocks
# The clocks stay ideal. The timer then moves the view's arcs and checks by
# its insertion delays, so that the block's registers take the ideal edge,
# which is the clock that the block's own port budgets count from.
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group core_clk -group cfg_clk -group tck
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|cfg_clk|tck)$}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $data_inputs]
set_load 5 [all_outputs]

proc matched {ports} {
  set found [get_ports -quiet $ports]
  if {[llength $found] == 0} {
    stop "no port matches $ports"
  }
  return $found
}
proc budget {clock delay ports} {
  set_input_delay -clock $clock -max $delay [matched $ports]
  set_input_delay -clock $clock -min 0 [matched $ports]
}
proc output_budget {clock delay ports} {
  set_output_delay -clock $clock -max $delay [matched $ports]
  set_output_delay -clock $clock -min 0 [matched $ports]
}

# core_clk
budget core_clk 530 {qz*_data[*] qz*_valid}
output_budget core_clk 530 {qz*_ready}
output_budget core_clk 640 {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tdest[*] axis_tvalid}
budget core_clk 640 axis_tready
budget core_clk 590 {me_in_data[*] me_in_valid}
output_budget core_clk 590 {me_out_data[*] me_out_valid}

# cfg_clk
budget cfg_clk 2000 {reg_req reg_we reg_addr[*] reg_wdata[*]}
output_budget cfg_clk 2000 {reg_ack reg_rdata[*]}

# tck
budget tck 10000 {tms tdi}
output_budget tck 10000 tdo

# Scan and resets
# scan_en is static at speed and moves only in shift, at the tester's 10 ns
# period, where its 40% leaves the block 6 ns. It is timed here at the core
# period with no outside delay, as the block's own flow times it, and also
# against cfg_clk, which the tester clock feeds in shift. scan_out takes
# the fifth of the core period that the block allows it outside shift. The
# resets are timed as in the test modes, where test_mode bypasses their
# synchronizers.
budget core_clk 470.4 {scan_in[*] core_rst_n}
budget core_clk 0 scan_en
set_input_delay -clock cfg_clk 0 -add_delay [get_ports scan_en]
output_budget core_clk 235.2 {scan_out[*]}
budget cfg_clk 2000 cfg_rst_n

# trst_n clears the TAP asynchronously. Its release keeps the block's own
# bound of half a TCK period, and the view has no removal arc for it.
set_input_delay -clock tck 10000 [get_ports trst_n]

# test_mode is static in every mode. reg_addr[1:0] are ignored by the
# block, which addresses whole words, and the view has no arc for them.
set_case_analysis 0 [get_ports test_mode]
set unused_inputs {reg_addr[0] reg_addr[1]}

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------
# Each timing group of the Liberty file, with the edges of its tables, must
# be the last arc of a timed path in this session.
set channel [open $block_lib]
set arcs {}
set arc_pins {}
set pin ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  }
  regexp {related_pin : "([^"]+)"} $line -> related
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set key [list $pin $related $type]
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    dict lappend arcs $key [expr {[string match *rise* $table] ? "rise" : "fall"}]
    dict set arc_pins $pin 1
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  }
}
close $channel

set used 0
set insertion 0
set unused {}
dict for {key edges} $arcs {
  lassign $key pin related type
  if {[string match *clock_tree_path $type]} {
    incr insertion
    continue
  }
  if {$related eq ""} {
    stop "arc without a related pin: $key"
  }
  set port [get_ports -quiet $pin]
  foreach edge [lsort -unique $edges] {
    switch -regexp -- $type {
      {^(setup|hold)_(rising|falling)$} {
        regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge
        set paths [find_timing_paths -${edge}_from $port -to [get_clocks -quiet $related] \
                     -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 10]
        set hit 0
        foreach path_end $paths {
          if {![$path_end is_unconstrained] && ![$path_end is_output_delay]
              && [get_full_name [get_property $path_end endpoint]] eq "u_block/$pin"
              && [[$path_end target_clk_edge] transition] eq [dict get {rising ^ falling v} $clock_edge]} {
            set hit 1
          }
        }
      }
      {_edge$} {
        set launch [dict get {rising_edge ^ falling_edge v} $type]
        set hit 0
        foreach delay {min max} {
          foreach path_end [find_timing_paths -from [get_clocks $related] -${edge}_to $port -path_delay $delay \
                              -group_path_count 10] {
            if {[$path_end is_unconstrained]} {
              continue
            }
            if {[regexp "^\\S+ \\S+ \[v^\](?:min|max) $related (\[v^\])" [[$path_end path] tag] -> clock_edge]
                && $clock_edge eq $launch} {
              incr hit
            }
          }
        }
        set hit [expr {$hit == 2}]
      }
      {^combinational$} {
        set hit 0
        foreach delay {min max} {
          foreach path_end [find_timing_paths -from [get_ports $related] -through [get_pins u_block/$pin] \
                              -${edge}_to $port -path_delay $delay -group_path_count 1] {
            if {![$path_end is_unconstrained]} {
              incr hit
            }
          }
        }
        set hit [expr {$hit == 2}]
      }
      default {
        stop "arc type $type of $pin not understood"
      }
    }
    if {$hit} {
      incr used
    } else {
      lappend unused [list {*}$key $edge]
    }
  }
}
puts "READBACK arcs: $used arc edges timed, [llength $unused] not timed, $insertion insertion delays read"
foreach arc [lrange $unused 0 19] {
  puts "READBACK arc not timed: $arc"
}
if {[llength $unused] > 0} {
  lappend failures "[llength $unused] arc edges of the view not timed"
}

# Every port is timed, apart from the clocks, test_mode and the unused
# address bits, which must have no arc in the view
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk tck test_mode}} {
    continue
  }
  set timed [expr {[get_property $port slack_max] < 1e29 && ([get_property $port slack_min] < 1e29
                   || $name eq "trst_n")}]
  if {$name in $unused_inputs} {
    if {[dict exists $arc_pins $name]} {
      lappend failures "$name has an arc in the view but is listed unused"
    }
  } elseif {!$timed} {
    lappend untimed $name
  }
}
puts "READBACK ports: [llength [get_ports *]], [llength $untimed] untimed, unused without arcs: $unused_inputs"
foreach name [lrange $untimed 0 19] {
  puts "READBACK untimed port: $name"
}
if {[llength $untimed] > 0} {
  lappend failures "[llength $untimed] ports untimed"
}

# ----------------------------------------------------------------------------
# Checks of the setup and of the pins' limits
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set setup_lines [lsearch -all -inline -regexp [split $setup_text "\n"] {\S}]
puts "READBACK check_setup: [llength $setup_lines] lines"
foreach line [lrange $setup_lines 0 19] {
  puts "READBACK check_setup: $line"
}
if {[llength $setup_lines] > 0} {
  lappend failures "check_setup is not clean"
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_text [sta::redirect_string_end]
set limit_lines [lsearch -all -inline -regexp [split $limit_text "\n"] {\S}]
puts "READBACK report_check_types: [llength $limit_lines] lines"
if {[llength $limit_lines] > 0} {
  puts $limit_text
  lappend failures "report_check_types lists violations"
}

# ----------------------------------------------------------------------------
# Slack by port group
# ----------------------------------------------------------------------------
set groups {
  qz*       {^qz}
  axis_*    {^axis_}
  me_*      {^me_}
  reg_*     {^reg_}
  TAP       {^(tms|tdi|tdo)$}
  scan,reset {^(scan_|core_rst_n|cfg_rst_n|trst_n)}
}
puts [format "READBACK %-10s %6s %10s %10s  %s" group ports setup hold "worst setup / hold at"]
foreach {group pattern} $groups {
  set members [lsearch -all -inline -regexp [lmap port [get_ports *] {get_full_name $port}] $pattern]
  set line [format "READBACK %-10s %6d" $group [llength $members]]
  set where {}
  foreach delay {max min} {
    set worst ""
    set worst_port ""
    foreach name $members {
      set slack [get_property [get_ports $name] slack_$delay]
      if {$slack < 1e29 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set worst_port $name
      }
    }
    if {$worst eq ""} {
      append line [format " %10s" -]
    } else {
      append line [format " %10.2f" $worst]
    }
    lappend where $worst_port
    if {$worst ne "" && $worst < 0} {
      lappend failures "$group [expr {$delay eq "max" ? "setup" : "hold"}] slack $worst ps"
    }
  }
  puts "$line  [join $where { / }]"
}
report_checks -path_delay max -group_path_count 10 -digits 2 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 2 > $out/hold_$corner.rpt

foreach failure $failures {
  puts "READBACK FAIL $corner: $failure"
}
puts "READBACK [expr {[llength $failures] ? "FAIL" : "PASS"}] $corner"
exit [expr {[llength $failures] > 0}]
