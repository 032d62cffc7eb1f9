# ==============================================================================
# eco_route.tcl
# Final route, filler and extraction of an ECO stage (sourced by 7_eco.tcl)
# ==============================================================================

# Sourced by flow/7_eco.tcl on its own session, after the database ahead of
# the route was written as FLOW_ECO_STAGE.preroute.odb, or by the new session
# that takes the route again from that database after DRT-1231.
set_thread_count $drt_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_route_final 1
eco_detailed_route -droute_end_iter $drt_end_iter -output_drc $out/reports/$eco_stage.drc.rpt -verbose 1
set eco_route_final 0
puts "Router violations: [drt::detailed_route_num_drvs]"

filler_placement $filler_cells
global_connect

# Database and DEF ahead of extraction, as in 6_1_final.tcl
write_db $out/$eco_stage.odb
write_def $out/$eco_stage.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$eco_stage.v
file delete $out/$eco_stage.preroute.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$eco_stage.spef
foreach corner $corners {
    read_spef -corner $corner $out/$eco_stage.spef
}
# A new session read the SDC ahead of any parasitics; it is read again on
# the extracted ones, as the first session had it (see reread_sdc).
if {$eco_resume ne ""} {
    reread_sdc
}

set stage      $eco_stage
set parasitics extracted
source flow/report.tcl
