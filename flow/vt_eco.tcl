# ==============================================================================
# vt_eco.tcl
# Threshold voltage swaps on the last violations of a routed stage
# ==============================================================================

# The stage reads the routed and extracted database of FLOW_ECO_FROM and
# writes FLOW_ECO_STAGE. The kit's L, R and SL variants of a cell have the
# same size and pins (only the implant layer differs), so a swap keeps every
# place and wire, needs no routing, and leaves the extracted parasitics as
# they are: the SPEF is carried over.
#
# The transmit partition's second ECO was run again with margins (run 026)
# and its detailed route stopped with DRT-1231 on a scan pin that the repair
# had not touched. Its last violations, after the first 8_eco of run 026,
# were 3.5 ps of setup on two endpoints and 1.0 ps of hold on one. Here
#   - every cell on a path with less setup slack than the margin becomes SL,
#     the fastest variant;
#   - on a path with less hold slack than the margin, the cells whose own
#     setup slack allows it become one step slower (SL to L, L to R), from
#     the start of the path, until the path holds.
set eco_from  $::env(FLOW_ECO_FROM)
set eco_stage $::env(FLOW_ECO_STAGE)
set input   $::env(FLOW_OUT)/$eco_from.odb
set timing  1
set closure 1
set ::clock_tree_built 1
# A level with partitions is timed on their hand-off views, as in 7_eco.tcl.
source flow/config/$::env(FLOW_LEVEL).tcl
set view_build $::env(FLOW_OUT)/handoff_views
foreach partition $partitions {
    file mkdir $view_build/$partition
    foreach corner {slow fast} {
        set view $view_build/$partition/${partition}_$corner.lib
        file delete $view
        file link -symbolic $view [file normalize $::env(FLOW_BUILD)/$partition/handoff/${partition}_$corner.lib]
    }
}
if {[llength $partitions]} {
    set ::env(FLOW_BUILD) $view_build
}
source flow/load.tcl
foreach corner $corners {
    read_spef -corner $corner $out/$eco_from.spef
}
source flow/budgets.tcl
sdc_on_parasitics

# Settings (flow/config/LEVEL_eco.tcl)
set vt_setup_margin 3
set vt_hold_margin  3
set vt_slow_steps   3
# vt_clock_slew_ps: a clock net with a register clock pin over this slew at
# the slow corner gets its driver's SL variant (0: none)
set vt_clock_slew_ps 0
set eco_stage_saved $eco_stage
if {[file exists flow/config/$::env(FLOW_LEVEL)_eco.tcl]} {
    source flow/config/$::env(FLOW_LEVEL)_eco.tcl
}
if {[file exists flow/config/$::env(FLOW_LEVEL)_vt.tcl]} {
    source flow/config/$::env(FLOW_LEVEL)_vt.tcl
}
set eco_stage $eco_stage_saved

proc vt_report {label} {
    puts [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}
vt_report "Before the swaps"

proc vt_variant {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base old]} {
        return ""
    }
    set found [[ord::get_db] findMaster "${base}_ASAP7_75t_$vt"]
    return [expr {$found eq "NULL" ? "" : $found}]
}
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}

# Cells on a path, from its start
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set db_inst [$iterm getInst]
        if {[[$db_inst getMaster] isBlock] || $db_inst in $cells} {
            continue
        }
        # A path's points include its launch clock network, which stays as
        # built: a clock buffer one step slower took setup to -1391.8 ps.
        set clocked 0
        foreach other [$db_inst getITerms] {
            set net [$other getNet]
            if {[$other isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || [string match ICG* [[$db_inst getMaster] getName]]} {
            continue
        }
        lappend cells $db_inst
    }
    return $cells
}

# Clock nets: a driver one step faster sharpens its net's edges where a
# register clock pin is slow. The wires stay as routed, and the register
# arrivals below move a few ps earlier, which the swaps below then see.
if {$vt_clock_slew_ps > 0} {
    set sharpened {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $vt_clock_slew_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            set master [$driver getMaster]
            if {[vt_of $master] in {"" SL} || [$driver getName] in $sharpened} {
                continue
            }
            set fast [vt_variant $master SL]
            if {$fast ne ""} {
                $driver swapMaster $fast
                lappend sharpened [$driver getName]
                puts [format "  clock driver %s %s -> %s (%.1f ps at %s)" [$driver getName] \
                    [$master getName] [$fast getName] $slew [get_full_name $pin]]
            }
        }
    }
    puts "Clock drivers to SL: [llength $sharpened]"
    # The timing is read again on the parasitics and the budgets' reference
    foreach corner $corners {
        read_spef -corner $corner $out/$eco_from.spef
    }
    sdc_on_parasitics
    vt_report "After the clock driver swaps"
}

# Setup: every cell of a short path to SL
set swapped {}
set ends {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $vt_setup_margin \
    -group_path_count 500 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [path_cells $path_end]]
}
foreach end $ends {
    foreach inst [lindex $end 1] {
        set master [$inst getMaster]
        if {[vt_of $master] in {"" SL}} {
            continue
        }
        set fast [vt_variant $master SL]
        if {$fast ne ""} {
            $inst swapMaster $fast
            lappend swapped "[$inst getName] [$master getName] -> [$fast getName]"
        }
    }
}
puts "Setup: [llength $ends] endpoints under $vt_setup_margin ps, [llength $swapped] cells to SL"
vt_report "After the setup swaps"

# Hold: cells one step slower where their setup allows
set slower {SL L L R}
set steps 0
for {set vt_round 0} {$vt_round < $vt_slow_steps} {incr vt_round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $vt_hold_margin \
        -group_path_count 500 -endpoint_path_count 1] {
        lappend ends [path_cells $path_end]
    }
    if {![llength $ends]} {
        break
    }
    foreach cells $ends {
        foreach inst $cells {
            set master [$inst getMaster]
            set vt [vt_of $master]
            if {$vt ni {SL L}} {
                continue
            }
            # Flops, buffers and inverters only: the kit's fast RVT views of
            # some XOR, XNOR and half adder cells have arcs that their slow
            # views lack (STA-1111), and a swap to one read -1391.8 ps.
            if {![regexp {^(SDFH|DFF|BUF|INV|HB)} [$master getName]]} {
                continue
            }
            set slow [vt_variant $master [dict get $slower $vt]]
            if {$slow eq ""} {
                continue
            }
            # The cell's own worst setup slack at its output
            set setup 1e9
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                    if {$pin ne "NULL" && $pin ne ""} {
                        set slack [get_property $pin slack_max]
                        if {$slack ne "INF" && $slack ne "" && $slack < $setup} {
                            set setup $slack
                        }
                    }
                }
            }
            if {$setup < 30.0} {
                continue
            }
            $inst swapMaster $slow
            lappend swapped "[$inst getName] [$master getName] -> [$slow getName]"
            incr steps
            break
        }
    }
    vt_report "After hold round [expr {$vt_round + 1}]"
}
puts "Hold: $steps cells one step slower"
foreach line $swapped {
    puts "  swap $line"
}
vt_report "After the swaps"

write_db $out/$eco_stage.odb
write_def $out/$eco_stage.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $out/$eco_stage.v
file copy -force $out/$eco_from.spef $out/$eco_stage.spef
foreach corner $corners {
    read_spef -corner $corner $out/$eco_stage.spef
}
sdc_on_parasitics

set stage      $eco_stage
set parasitics extracted
source flow/report.tcl
