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

# Synthesis buffer trees are taken out, so that the repair after placement
# buffers by distance. Five synthesis buffers of fanout ten stood on the
# decoder's worst path (run 022). Buffers that drive output ports stay,
# because without them outputs of one driver share a net (all eight scan
# outputs, tied low until stitching below).
set port_drivers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend port_drivers [$iterm getInst]
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
remove_buffers
foreach inst $port_drivers {
    $inst setDoNotTouch 0
}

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
# Port registers
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc single_pin {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {($direction eq "load" && [$iterm isInputSignal]) || ($direction eq "driver" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return ""
}

# The placer leaves a register that drives or samples a port alone where its
# logic pulls it, which took 150 ps of a 180 ps output budget in tx_engine and
# put the first reset register 430 um from rst_n. Such registers, found
# through buffers and inverters, are moved to their pin with those cells
# before legalization.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "driver" : "load"}]
    # At the top the output registers stay where their logic is, since the
    # host logic behind ing_tready lies in the spine, 200 um from the pins.
    # The transmit output stage is the exception: each stage flop has one net
    # to u_tx and one to its DSP pin, so the placer sees the same length
    # anywhere along the lane channel.
    if {$direction eq "driver" && [llength $partitions]} {
        set staged 0
        foreach pattern $output_stage_ports {
            if {[string match $pattern [$bterm getName]]} {
                set staged 1
            }
        }
        if {!$staged} {
            continue
        }
    }
    set register ""
    set chain {}
    for {set step 0} {$step < 4} {incr step} {
        set iterm [single_pin $net $direction]
        if {$iterm eq ""} {
            break
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} {
            if {$direction eq "load" ? [[$iterm getMTerm] getName] eq "D" : [llength [[$iterm getNet] getITerms]] <= 3} {
                set register $inst
            }
            break
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            break
        }
        lappend chain $inst
        foreach pin [$inst getITerms] {
            if {$direction eq "driver" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    if {$register eq ""} {
        continue
    }
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    foreach inst [concat $chain [list $register]] {
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
    incr moved
}
puts "Moved $moved port registers to their pins"

# A top register that drives mainly partition pins (the partitions' reset) is
# moved to the median of those pins, because the placer left it at the south
# end of the die and the net then ran past every decoder to u_tx. The same
# net clears the transmit output stage's valid flops through one gate a lane,
# which have a whole cycle to the DSP pins, so at the top a few other loads
# are allowed.
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set chain [list $inst]
    set inverter [single_pin $net load]
    if {$inverter ne "" && [regexp {^(INV|BUF)} [[[$inverter getInst] getMaster] getName]]} {
        lappend chain [$inverter getInst]
        foreach pin [[$inverter getInst] getITerms] {
            if {[$pin isOutputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    set xs {}
    set ys {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [centre [$iterm getBBox]] x y
            lappend xs $x
            lappend ys $y
        } else {
            incr others
        }
    }
    set allowed [expr {[llength $partitions] ? [llength $xs] : 0}]
    if {[llength $xs] < 2 || $others > $allowed} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach cell $chain {
        $cell setLocation $x $y
    }
    puts "Moved [$inst getName] to the median of its [llength $xs] partition pins"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set free  {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend free $inst
    }
}

proc take_nearest {x y} {
    global free
    set best 0
    set best_distance -1
    set index 0
    foreach inst $free {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex $free $best]
    set free [lreplace $free $best $best]
    return $inst
}

# SDFH has only QN, so every stage of a chain inverts.
proc follow {inst feed} {
    global block
    [$inst findITerm SI] connect $feed
    set q [$inst findITerm QN]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
    }
    return $net
}

set chains 8

# A partition chain ends in a latch that opens on the falling edge, which
# leaves half a cycle for the route to the next chain input. At the top each
# decoder output is therefore caught by the nearest top flop, which drives the
# next partition from its own rising edge with a full cycle.
set catching {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions && [$inst getName] ne $join_partition} {
        lappend catching $inst
    }
}
foreach partition $catching {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set iterm [$partition findITerm "scan_out\[$chain\]"]
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        foreach load $loads {
            $load disconnect
        }
        set catch [take_nearest {*}[centre [$iterm getBBox]]]
        set caught [follow $catch $net]
        foreach load $loads {
            $load connect $caught
        }
    }
}

# Each chain starts at the free flop nearest to its feed, so the chain input
# reaches a flop within its budget. The rest follow a serpentine over bands of
# rows, cut into equal chains.
set feeds {}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$join_partition eq ""} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set feed  [$bterm getNet]
        set point [centre [[lindex [$bterm getBPins] 0] getBBox]]
    } else {
        set partition_pin [[$block findInst $join_partition] findITerm "scan_out\[$chain\]"]
        set feed  [odb::dbNet_create $block "scan_link_$chain"]
        set point [centre [$partition_pin getBBox]]
        $partition_pin disconnect
        $partition_pin connect $feed
    }
    lappend feeds $feed
    lappend heads [take_nearest {*}$point]
}

# The top's chains end at its scan_out pins with 450 ps outside, so each ends
# in the free flop nearest to its pin.
set tails {}
if {!$lockup} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        lappend tails [take_nearest {*}[centre [[lindex [$bterm getBPins] 0] getBBox]]]
    }
}

set band  [expr {round($scan_band * $dbu)}]
set flops {}
foreach inst $free {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net   [$out_bterm getNet]

    # Stitch
    set last_flop [lindex $heads $chain]
    set feed [follow $last_flop [lindex $feeds $chain]]
    foreach entry [lrange $flops $first $last] {
        set last_flop [lindex $entry 2]
        set feed [follow $last_flop $feed]
    }
    if {[llength $tails]} {
        set last_flop [lindex $tails $chain]
        set feed [follow $last_flop $feed]
    }

    # Synthesis drives a partition's scan outputs low through port buffers.
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }

    # A partition chain ends in a lockup latch at its pin, the top's in a
    # port buffer at its last flop.
    if {$lockup} {
        set end [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$chain"]
        [$end findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$end findITerm D] connect $feed
        [$end findITerm Q] connect $out_net
        lassign [centre [[lindex [$out_bterm getBPins] 0] getBBox]] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$end getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$end getMaster] getHeight])}]
    } else {
        set end [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer 0]] "scan_out_buffer_$chain"]
        [$end findITerm A] connect $feed
        [$end findITerm Y] connect $out_net
        lassign [$last_flop getLocation] x y
    }
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    puts "Chain $chain: [expr {$last - $first + 2 + [llength $tails] / $chains}] flops"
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

# Global placement lets cells overlap the macro halos, so the stage ends
# legalized, as the floorplan check and the repair expect.
detailed_placement

# Every endpoint constrained, with the chains in place
check_setup -verbose -unconstrained_endpoints > $out/reports/3_1_gplace.setup.rpt
if {[file size $out/reports/3_1_gplace.setup.rpt] > 0} {
    error "unconstrained endpoints or clock faults, see reports/3_1_gplace.setup.rpt"
}

write_db $out/3_1_gplace.odb
set stage 3_1_gplace
source flow/report.tcl
