# ==============================================================================
# 3_4_views.tcl
# Abstract and timing view of a placed partition
# ==============================================================================

# The views leave out the SDC's driving cell, which write_timing_model would
# count into every arc.
set ::env(FLOW_VIEW) 1
set input  $::env(FLOW_OUT)/3_place.odb
set timing 1

# Sign-off also times the top at the typical corner, which only the views need.
source flow/libraries.tcl
set libs(typical) {}
foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend libs(typical) \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
source flow/load.tcl

estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
