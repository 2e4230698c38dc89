# ============================================================================
# ir_estimate_top.tcl  Static IR drop estimate on the top's grid
# ============================================================================
# Run by tools/ir_estimate_top.sh, which reads the "IR name value" lines.

proc stop {message} {
  puts "IR ERROR: $message"
  exit 1
}

proc result {name value} {
  puts [format "IR %-28s %s" $name $value]
}

foreach name {IR_DB IR_BUMPS IR_OUT IR_SUPPLY_V IR_PART_MW IR_MACRO_MW THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(IR_DB) $::env(IR_BUMPS)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
file mkdir $::env(IR_OUT)
set_thread_count $::env(THREADS)
set supply $::env(IR_SUPPLY_V)

# ----------------------------------------------------------------------------
# Grid and instances
# ----------------------------------------------------------------------------
if {[catch {read_db $::env(IR_DB)} message]} {
  stop "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "ec_top"} {
  stop "$::env(IR_DB) holds no ec_top block"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Power of the partitions and SRAMs
# ----------------------------------------------------------------------------
# The top's own cells are not placed in this database and draw nothing here.
# Each partition and SRAM takes its whole power at its supply pins.
set macro_mw [dict create ec_part $::env(IR_PART_MW)]
foreach entry $::env(IR_MACRO_MW) {
  lassign [split $entry =] master mw
  dict set macro_mw $master $mw
}
set total_mw 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    stop "no power given for [$inst getName] ($master)"
  }
  set mw [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set total_mw [expr {$total_mw + $mw}]
  if {$master eq "ec_part"} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {[llength $partitions] != 4} {
  stop "[llength $partitions] partitions found, not 4"
}
result macro_power_mw [format %.2f $total_mw]

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
set file [open $::env(IR_BUMPS)]
set bump_text [read $file]
close $file
foreach net {VDD VSS} {
  set first [string first "\n$net = \[" $bump_text]
  set last [string first "\n\]" $bump_text [expr {$first + 1}]]
  if {$first < 0 || $last < 0} {
    stop "no $net list in $::env(IR_BUMPS)"
  }
  set body [string range $bump_text $first $last]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    stop "no $net points in $::env(IR_BUMPS)"
  }
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [open $::env(IR_OUT)/$net.loc w]
  foreach {match x y} $points {
    puts $file "$x,$y,1,$level"
  }
  close $file
  result ${net}_feed_points [expr {[llength $points] / 3}]
}

# ----------------------------------------------------------------------------
# Solve each net
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages $::env(IR_OUT)/$net.voltage.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.loc -voltage_file $voltages} message]} {
    stop "analyze_power_grid $net: $message"
  }
  if {![file readable $voltages]} {
    stop "no voltage file for $net"
  }

  # Worst drop over each partition and elsewhere, from the terminal voltages
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst [dict create elsewhere 0.0]
  foreach partition $partitions {
    dict set worst [lindex $partition 0] 0.0
  }
  set rows 0
  set file [open $voltages]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      stop "unparsed line in $voltages: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    set where elsewhere
    foreach partition $partitions {
      lassign $partition instance x_min y_min x_max y_max
      if {$name eq $instance || ($x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max)} {
        set where $instance
        break
      }
    }
    if {$drop > [dict get $worst $where]} {
      dict set worst $where $drop
    }
    incr rows
  }
  close $file
  if {$rows == 0} {
    stop "$voltages holds no terminal"
  }
  set highest 0.0
  dict for {where drop} $worst {
    result ${net}_drop_mv_$where [format %.2f [expr {1e3 * $drop}]]
    set highest [expr {max($highest, $drop)}]
  }
  result ${net}_drop_pct [format %.3f [expr {100.0 * $highest / $supply}]]
}

puts "IR END"
exit 0
