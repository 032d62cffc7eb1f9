# ==============================================================================
# 5_3_drt_repair.tcl
# Detailed route continued on the routed database of 5_2_drt
# ==============================================================================

# The router takes a database with wires as an incremental route: its first
# passes, which rip up every net on a fresh route, then only route nets
# without wires and check every window, and its later passes repair the
# windows that hold violations. A level whose route ended in 5_2 sets
# drt_repair_end_iter to -1 and keeps its database as it is.

set input   $::env(FLOW_OUT)/5_2_drt.odb
set timing  0
set closure 1
source flow/load.tcl
source flow/config/$::env(FLOW_LEVEL)_route_repair.tcl

if {$drt_repair_end_iter >= 0} {
    set_thread_count $drt_repair_threads
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route \
        -droute_end_iter $drt_repair_end_iter \
        -output_drc $out/reports/5_3_drt.drc.rpt \
        -drc_report_iter_step 1 \
        -verbose 1
    puts "Router violations: [drt::detailed_route_num_drvs]"
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
} else {
    puts "Route kept from 5_2_drt"
}

write_db $out/5_3_drt.odb
set stage 5_3_drt
source flow/report.tcl
