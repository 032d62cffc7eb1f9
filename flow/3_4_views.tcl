# ==============================================================================
# 3_4_views.tcl
# Abstract and timing view of a placed partition
# ==============================================================================

# The views leave out the SDC's driving cell, which write_timing_model would
# count into every arc.
set ::env(FLOW_VIEW) 1
set input  $::env(FLOW_OUT)/3_place.odb
set timing 1
source flow/load.tcl

estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
