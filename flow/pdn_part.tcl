# ============================================================================
# pdn_part.tcl  Partition power grid with M6 supply pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/2_floorplan.odb

set block [ord::get_db_block]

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
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) -offset 0.3 \
  -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -pitch $::env(M6_PITCH) -offset 0.513 \
  -spacing 0.096
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM gets its own M5 straps across its M4 supply pins, tied up to the
# core M6 straps that pass over it.
set sram_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
  -orient {R0 R180 MX MY}
add_pdn_stripe -grid sram -layer M5 -width $::env(M5_WIDTH) -pitch $::env(MACRO_M5_PITCH) -offset 1.0 \
  -spacing 0.072
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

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

write_db $::env(OUT_DIR)/3_pdn.odb
