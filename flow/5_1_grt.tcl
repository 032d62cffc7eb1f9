# ==============================================================================
# 5_1_grt.tcl
# Global route, repair on routed wires, filler
# ==============================================================================

set input   $::env(FLOW_OUT)/4_2_repair.odb
set timing  1
set closure 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/hold_trim.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The top's sparse global route puts its long wires on M2 and M3, with M6 and
# M7 under 1% used (run 020), so its critical nets are assigned to layers by
# their resistance.
set route_options {}
if {[llength $partitions]} {
    lappend route_options -resistance_aware
}
global_route -congestion_iterations 50 -verbose {*}$route_options \
    -congestion_report_file $out/reports/5_1_grt.congestion.rpt

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/budgets.tcl
sdc_on_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The transmit partition's sign-off after detailed route found 590 pins over
# the slew limit at the slow corner (worst 0.451 ns against 0.32) and one
# over the capacitance limit, with no repair after the global route's own, so
# the repair on the routed wires keeps a margin for the detailed route. The
# top's setup repair keeps the repeaters that its placement put on the long
# wires (repair_design -max_wire_length here legalized the whole top after
# each step and took over 20 minutes for four of them).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
set keep_buffers [expr {[llength $partitions] ? {-skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin 0 -max_passes 10 {*}$keep_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
puts "Hold trim removed [trim_hold_buffers $hold_trim_margin $hold_trim_step] buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt.incremental.rpt

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Filler goes in before detailed routing, which then routes around it, so the
# decap cells cannot break spacing to finished wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/5_1_grt.odb
set stage      5_1_grt
set parasitics global_routing
source flow/report.tcl
