# ============================================================================
# abstract.tcl  Partition abstract and SS timing model for the top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/5_place.odb

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written only from constraints without one.
set sdc_text [read [open $::env(SDC)]]
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  utl::error FLW 20 "$::env(SDC) sets a driving cell, which the timing model would absorb"
}
read_constraints $::env(SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ec_part.lef
write_timing_model -library_name ec_part_ss -cell_name ec_part $::env(OUT_DIR)/ec_part.lib
