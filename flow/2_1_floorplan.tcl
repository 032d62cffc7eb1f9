# ==============================================================================
# 2_1_floorplan.tcl
# Die, core, rows, tracks and scan flop swap
# ==============================================================================

set input  $::env(FLOW_BUILD)/$::env(FLOW_LEVEL)/1_synth.v
set timing 1
source flow/load.tcl
source $out/outline.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $outline(die) -core_area $outline(core) -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# DFFHQN and SDFH keep the inverted state, so QN holds the same value after
# the swap. SI stays open until the chains are stitched by location.
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        continue
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}
puts "Swapped $swapped flops to SDFH"

write_db $out/2_1_floorplan.odb
set stage 2_1_floorplan
source flow/report.tcl
