# ==============================================================================
# 6_1_final.tcl
# Extraction, final timing and hand-off files
# ==============================================================================

set input   $::env(FLOW_OUT)/5_3_drt.odb
set timing  1
set closure 1
set ::clock_tree_built 1
source flow/load.tcl

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

# The database and the DEF, from which the GDS is streamed, are written before
# extraction, which drops the router's patches: the transmit partition's
# sign-off found 15 wires, vias and pins of its database missing from its
# GDS on M2 (run 020).
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/6_final.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
source flow/budgets.tcl
sdc_on_parasitics

set stage      6_final
set parasitics extracted
source flow/report.tcl
