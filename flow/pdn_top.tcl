# ============================================================================
# pdn_top.tcl  Top power grid on M7 to M9 over the partitions
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/2_floorplan.odb

set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, and the grid check below
# stops on that (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance $::env(TOP_M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(TOP_M9_RESISTANCE)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Each net's straps are spread evenly, so the spacing between a VDD and a
# VSS strap is half the pitch less the width.
proc half_gap {width pitch} {
  expr {$pitch / 2.0 - $width}
}

# The M9 straps are the top's supply pins, under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(TOP_M7_WIDTH) -pitch $::env(TOP_M7_PITCH) \
  -offset $::env(TOP_M7_OFFSET) -spacing [half_gap $::env(TOP_M7_WIDTH) $::env(TOP_M7_PITCH)]
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_M8_WIDTH) -pitch $::env(TOP_M8_PITCH) \
  -offset $::env(TOP_M8_OFFSET) -spacing [half_gap $::env(TOP_M8_WIDTH) $::env(TOP_M8_PITCH)]
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_M9_WIDTH) -pitch $::env(TOP_M9_PITCH) \
  -offset $::env(TOP_M9_OFFSET) -spacing [half_gap $::env(TOP_M9_WIDTH) $::env(TOP_M9_PITCH)]
add_pdn_connect -grid core -layers {M1 M2}
# pdngen's own arrays break the via rules of the GDS check: its V6 cuts in
# the stacks from the rails to M7 stood 34 nm apart (V6.S.1-2-3 wants 45,
# 43,212 markers in the first top sign-off run), and its M8-M9 arrays
# broke the via rules too. Their cuts are spread to pitches that pass.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::env(TOP_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(TOP_M9_CUT_PITCH)

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------
# The partitions' M6 straps are their supply pins. The core M7 straps pass
# over them and drop onto them here. pdngen stands its V6 cuts 34 nm apart,
# under the deck's 45 nm, so they are spread as well.
set part_cells {}
set sram_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $::env(TOP_HARD_BLOCKS)} {
    lappend part_cells [$master getName]
  } else {
    lappend sram_cells [$master getName]
  }
}
if {[llength $part_cells] == 0 || [llength $sram_cells] == 0} {
  utl::error FLW 40 "found [llength $part_cells] partitions and [llength $sram_cells] SRAMs"
}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells [lsort -unique $part_cells] \
  -grid_over_pg_pins
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $::env(TOP_M7_CUT_PITCH)

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# M5 straps cross each SRAM's M4 supply pins as in the partition. M5 runs
# parallel to the core M7 straps, so M6 straps over the SRAM join the two.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -orient {R0 R180 MX MY}
add_pdn_stripe -grid sram -layer M5 -width $::env(M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) -offset 1.0 \
  -spacing 0.072
add_pdn_stripe -grid sram -layer M6 -width $::env(M6_WIDTH) -pitch $::env(M6_PITCH) -offset 0.513 \
  -spacing 0.096
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $::env(TOP_M7_CUT_PITCH)

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  puts "FLOW ERROR: [llength $unconnected] supply pins have no net, first [lindex $unconnected 0]"
  exit 1
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/reports/3_pdn_$net.rpt} message]} {
    puts "FLOW ERROR: supply net $net is not connected through the grid: $message"
    exit 1
  }
}

# Vias on each partition's and SRAM's own pin layer, for the log
proc via_bottom {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  [$via getBottomLayer] getName
}

foreach net {VDD VSS} {
  set pin_vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [set layer [via_bottom $shape]] in {M4 M6}} {
        lappend pin_vias($net) [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_layer [expr {[$master getName] in $::env(TOP_HARD_BLOCKS) ? "M6" : "M4"}]
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach via $pin_vias($net) {
      lassign $via layer x_min y_min x_max y_max
      if {$layer eq $pin_layer && $x_min >= [$box xMin] && $x_max <= [$box xMax] &&
          $y_min >= [$box yMin] && $y_max <= [$box yMax]} {
        incr vias
      }
    }
    puts [format "PDN %-32s %s %5d vias on %s" [$inst getName] $net $vias $pin_layer]
  }
}

write_db $::env(OUT_DIR)/3_pdn.odb
