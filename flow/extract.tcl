# ==============================================================================
# extract.tcl
# Extraction of a routed database in a session of its own
# ==============================================================================

# The ECO extracts its split clock leaves while its own session goes on with
# the same database. Extraction in that session would leave the database as
# written after extraction, which dropped the router's patches (run 020).
set input  $::env(FLOW_EXTRACT_ODB)
set timing 0
source flow/load.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
