# ==============================================================================
# 10_trim.tcl
# Input hold buffer trim on a routed stage
# ==============================================================================

set trim_from  $::env(FLOW_ECO_FROM)
set trim_stage $::env(FLOW_ECO_STAGE)
set input   $::env(FLOW_OUT)/$trim_from.odb
set timing  1
set closure 1
set ::clock_tree_built 1

# Partition views
source flow/eco_common.tcl
source flow/config/$::env(FLOW_LEVEL).tcl
eco_partition_views $partitions
source flow/load.tcl
source flow/input_trim.tcl
source flow/config/$::env(FLOW_LEVEL)_route.tcl
source flow/config/$::env(FLOW_LEVEL)_trim.tcl

foreach corner $corners {
    read_spef -corner $corner $out/$trim_from.spef
}
source flow/budgets.tcl
sdc_on_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

set before  [eco_snapshot]
set masters [eco_masters]

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

set plans [plan_input_trim $trim_ports $trim_setup_ps $trim_hold_ps $trim_steps]
set reroute 0
foreach plan $plans {
    if {[llength [lindex $plan 4]]} {
        set reroute 1
    }
}

# A swap keeps every place and wire, so only a removal is routed and
# extracted again.
if {$reroute} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental
}
lassign [apply_input_trim $plans] removed swapped
puts "Input trim: $removed buffers removed, $swapped swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {!$reroute} {
    write_db $out/$trim_stage.odb
    write_def $out/$trim_stage.def
    write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$trim_stage.v
    file copy -force $out/$trim_from.spef $out/$trim_stage.spef
    set stage      $trim_stage
    set parasitics extracted
    source flow/report.tcl
    exit
}

eco_place_changed $masters
puts "Nets to reroute: [eco_unroute_changed $before]"
global_route -end_incremental -resistance_aware -congestion_report_file $out/reports/$trim_stage.congestion.rpt

# ------------------------------------------------------------------------------
# Route, filler and extraction
# ------------------------------------------------------------------------------

set_thread_count $trim_drt_threads
detailed_route -droute_end_iter $trim_drt_end_iter -output_drc $out/reports/$trim_stage.drc.rpt -verbose 1
puts "Router violations: [drt::detailed_route_num_drvs]"

filler_placement $filler_cells
global_connect

# Database and DEF ahead of extraction, as in 6_1_final.tcl
write_db $out/$trim_stage.odb
write_def $out/$trim_stage.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$trim_stage.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$trim_stage.spef
foreach corner $corners {
    read_spef -corner $corner $out/$trim_stage.spef
}
sdc_on_parasitics

set stage      $trim_stage
set parasitics extracted
source flow/report.tcl
