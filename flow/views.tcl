# ============================================================================
# views.tcl  Abstract and timing view of a routed level
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
load_design $::env(OUT_DIR)/6_final.odb

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set views  $::env(OUT_DIR)/views
file mkdir $views

# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the constraints without
# set_driving_cell. Only one corner is loaded, because with several the
# fast view takes the slow clock-to-output and hides hold at the top.
set sdc_text [string map [list "\\\n" " "] [read [open $::env(SDC)]]]
set kept [lsearch -all -inline -not -regexp [split $sdc_text "\n"] {^\s*set_driving_cell\M}]
set model_sdc $views/${design}_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file

# The ports' reference pins are chosen from extracted latencies, and the
# SPEF is read again after the loads that the constraints set.
set ::clock_tree_built 1
read_spef $::env(OUT_DIR)/6_final.spef
read_constraints $model_sdc
read_spef $::env(OUT_DIR)/6_final.spef

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
