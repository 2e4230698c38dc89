# ============================================================================
# abstract.tcl  Partition abstract and SS timing model for the top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/5_place.odb

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the constraints without
# set_driving_cell. The copy joins continued lines first.
set sdc_text [string map [list "\\\n" " "] [read [open $::env(SDC)]]]
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell\M}]
set model_sdc $::env(OUT_DIR)/abstract[expr {[info exists ::env(VIEW_CORNER)] ? "_$::env(VIEW_CORNER)" : ""}].sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
read_constraints $model_sdc
estimate_parasitics -placement

# The early views for the top's early sign-off are written one corner a
# session into a folder of their own.
if {[info exists ::env(VIEW_DIR)]} {
  set corner $::env(VIEW_CORNER)
  write_timing_model -library_name ec_part_[string tolower $corner] -cell_name ec_part \
    $::env(VIEW_DIR)/ec_part_$corner.lib
} else {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ec_part.lef
  write_timing_model -library_name ec_part_ss -cell_name ec_part $::env(OUT_DIR)/ec_part.lib
}
