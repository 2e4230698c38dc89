# ============================================================================
# extract.tcl  Parasitic extraction of a routed database
# ============================================================================

# Extraction drops the router's patch wires from the database in memory,
# so it runs in a session of its own and writes nothing but the SPEF.
source $::env(FLOW_DIR)/load.tcl
load_design $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
