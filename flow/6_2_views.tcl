# ==============================================================================
# 6_2_views.tcl
# Abstract and timing views of a level
# ==============================================================================

# The views leave out the SDC's driving cell, which write_timing_model would
# count into every arc. Each session loads one corner, since with several
# loaded the fast view took the slow clock-to-output.
set ::env(FLOW_VIEW) 1
set view_stage $::env(FLOW_VIEW_STAGE)
set view_dir   $::env(FLOW_VIEW_DIR)
set input  $::env(FLOW_OUT)/$view_stage.odb
set timing 1
if {$view_stage ne "3_place"} {
    set ::clock_tree_built 1
}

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
# Partition views
# A level with partitions is timed on their hand-off views, as in sign-off.
source flow/config/$::env(FLOW_LEVEL).tcl
set view_build $::env(FLOW_OUT)/handoff_views
foreach partition $partitions {
    file mkdir $view_build/$partition
    set view $view_build/$partition/${partition}_$::env(FLOW_CORNER).lib
    file delete $view
    file link -symbolic $view [file normalize $::env(FLOW_BUILD)/$partition/handoff/${partition}_$::env(FLOW_CORNER).lib]
}
if {[llength $partitions]} {
    set ::env(FLOW_BUILD) $view_build
}
source flow/load.tcl

# A routed partition is timed on its extracted wires, a placed one on
# estimates. Clock wires are estimated on M5, as the tree was built, since
# the platform's clock wire RC put 120 ps more into the views' clock paths.
# Every stage from 6_final on is routed and has its SPEF: the transmit views
# of run 025, written from 8_eco when only 6_final and 7_eco were read on
# their wires here, were timed on placement estimates.
set corner [lindex $corners 0]
if {[regexp {^[6-9]_} $view_stage]} {
    if {![file exists $out/$view_stage.spef]} {
        error "routed stage $view_stage has no parasitics at $out/$view_stage.spef"
    }
    read_spef -corner $corner $out/$view_stage.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "slow" && ![llength $partitions]} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

# Whole-block obstructions
# The bloated obstructions end at the lowest shape, which moves once the
# block is routed (y 1.057 um after repair, 0.139 um after routing), and the
# top must be built on the same obstructions that its hand-off view has. So
# every layer that the block uses is obstructed over the whole block.
if {$corner eq "slow" && ![llength $partitions]} {
    set lef_file [open $view_dir/$level.lef]
    set lef [read $lef_file]
    close $lef_file
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block_box [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    regexp {\n  OBS\n(.*?)\n  END\n} $lef obstructions body
    set layers [lsort -unique [regexp -all -inline -- {LAYER \S+} $body]]
    set whole "\n  OBS\n"
    foreach layer $layers {
        append whole "    $layer ;\n     RECT  $block_box ;\n"
    }
    append whole "  END\n"
    set lef_file [open $view_dir/$level.lef w]
    puts -nonewline $lef_file [string map [list $obstructions $whole] $lef]
    close $lef_file
}
