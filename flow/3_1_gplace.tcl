# ==============================================================================
# 3_1_gplace.tcl
# Timing-driven global placement and scan stitching
# ==============================================================================

set input  $::env(FLOW_OUT)/2_4_pdn.odb
set timing 1
source flow/load.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -skip_io

# The half-density strips at the fakeram pins have done their work once the
# cells are spread. The legalizer would treat them as full blockages and push
# the end caps and later hold buffers out of them, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Flops are ordered along a serpentine over bands of rows and cut into equal
# chains. SDFH has only QN, so every stage of a chain inverts.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round($scan_band * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains 8
set total  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]

    # Each chain starts at its port, or at the top after the partition chain
    if {$join_partition eq ""} {
        set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set partition_pin [[$block findInst $join_partition] findITerm "scan_out\[$chain\]"]
        set feed [odb::dbNet_create $block "scan_link_$chain"]
        $partition_pin disconnect
        $partition_pin connect $feed
    }

    # Stitch
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $feed
        set q [$inst findITerm QN]
        set feed [$q getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "scan_[$inst getName]"]
            $q connect $feed
        }
    }

    # Synthesis drives a partition's scan outputs low through port buffers.
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }

    # Each chain ends in a lockup latch in a partition, in a port buffer at the top
    set last_flop [lindex $flops $last 2]
    lassign [$last_flop getLocation] x y
    if {$lockup} {
        set end [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$chain"]
        [$end findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$end findITerm D] connect $feed
        [$end findITerm Q] connect $out_net
    } else {
        set end [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer 0]] "scan_out_buffer_$chain"]
        [$end findITerm A] connect $feed
        [$end findITerm Y] connect $out_net
    }
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts "Chain $chain: [expr {$last - $first + 1}] flops"
}

# Ties left without a load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] end] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# Every endpoint constrained, with the chains in place
check_setup -verbose -unconstrained_endpoints > $out/reports/3_1_gplace.setup.rpt
if {[file size $out/reports/3_1_gplace.setup.rpt] > 0} {
    error "unconstrained endpoints or clock faults, see reports/3_1_gplace.setup.rpt"
}

write_db $out/3_1_gplace.odb
set stage 3_1_gplace
source flow/report.tcl
