# ==============================================================================
# 11_skew.tcl
# Top inputs timed from the flat reference: threshold voltage swaps on a
# routed stage
# ==============================================================================

# The top's port budgets count from the register nearest the mean clock
# arrival over its own registers, and flat timing counts them from the mean
# over every register, the partitions' included, which lies later
# (skew_offset_ps, flow/config/LEVEL_skew.tcl). A path from a top input into
# a top register therefore reads that much less setup slack flat than on the
# top's own timing. This stage asks the offset and a margin of setup slack
# of the paths from the listed inputs, on the top's own timing, in two steps:
#   1. every cell of such a path that is not yet SL becomes SL, its capture
#      register or clock gate included, unless the swap takes the cell's own
#      hold at the fast corner under the margin; hold buffers stay;
#   2. where a path still misses, the clock buffers that serve only its
#      capture register or gate (the leaf buffer and the single-fanout chain
#      above it) become one step slower, from the leaf up, one at a time,
#      while the worst setup and hold of the whole level stay at or above the
#      lower of their values before the step and the margins.
# The kit's L, R and SL variants of a cell have the same size and pins, so
# every place and wire stays, and the extracted parasitics are carried over.
set eco_from  $::env(FLOW_ECO_FROM)
set eco_stage $::env(FLOW_ECO_STAGE)
set input   $::env(FLOW_OUT)/$eco_from.odb
set timing  1
set closure 1
set ::clock_tree_built 1

source flow/eco_common.tcl
source flow/config/$::env(FLOW_LEVEL).tcl
eco_partition_views $partitions
source flow/load.tcl
foreach corner $corners {
    read_spef -corner $corner $out/$eco_from.spef
}
source flow/budgets.tcl
sdc_on_parasitics
source flow/config/$::env(FLOW_LEVEL)_skew.tcl

set target [expr {$skew_offset_ps + $skew_setup_margin}]

proc skew_wns {} {
    return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
}
proc skew_report {label} {
    lassign [skew_wns] setup hold
    puts [format "%s: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label $setup $hold]
}
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}
proc vt_variant {master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base old]} {
        return ""
    }
    set found [[ord::get_db] findMaster "${base}_ASAP7_75t_$vt"]
    return [expr {$found eq "NULL" ? "" : $found}]
}

# Paths from the listed inputs under the target, worst first
proc skew_ends {ports target} {
    return [find_timing_paths -from [get_ports $ports] -path_delay max -corner slow \
        -slack_max $target -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
}

# The data cells of a path and its capture cell, from its start: no port, no
# partition, no hold buffer and no clock buffer
proc skew_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst in $cells || [string match hold* [$inst getName]]} {
            continue
        }
        set clocked 0
        foreach other [$inst getITerms] {
            set net [$other getNet]
            if {[$other isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked && ![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# The worst hold at the fast corner of paths through a cell's outputs and
# into its data inputs
proc skew_cell_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set paths [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 1]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}} {
            set paths [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1]
        } else {
            continue
        }
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

skew_report "Before the swaps"
set swaps {}

# ------------------------------------------------------------------------------
# 1. Data cells to SL
# ------------------------------------------------------------------------------

set ends [skew_ends $skew_ports $target]
puts "Paths from $skew_ports under $target ps of setup: [llength $ends]"
set cells {}
foreach path_end $ends {
    puts [format "  %.1f ps %s" [get_property $path_end slack] [get_full_name [$path_end pin]]]
    foreach inst [skew_path_cells $path_end] {
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
}
set kept 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[vt_of $master] in {"" SL}} {
        continue
    }
    set fast [vt_variant $master SL]
    if {$fast eq ""} {
        continue
    }
    set hold_before [skew_cell_hold $inst]
    $inst swapMaster $fast
    set hold_after [skew_cell_hold $inst]
    if {$hold_after < $skew_hold_margin && $hold_after < $hold_before} {
        $inst swapMaster $master
        incr kept
        puts [format "  kept %s %s: hold %.1f ps as SL" [$inst getName] [$master getName] $hold_after]
        continue
    }
    lappend swaps "[$inst getName] [$master getName] -> [$fast getName]"
}
puts "Data cells to SL: [llength $swaps], kept for hold: $kept"
skew_report "After the data swaps"

# ------------------------------------------------------------------------------
# 2. Capture clocks later
# ------------------------------------------------------------------------------

# The clock buffers that serve a capture cell alone: the driver of its clock
# pin, then each buffer above whose output net has that one load
proc skew_chain {inst} {
    set chain {}
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
    }
    return $chain
}

set slower {SL L L R}
set later 0
# Path objects do not outlive a swap: the endpoints are kept by name. A step
# that one chain stops at may pass once another chain has moved (a gate's
# registers feed the other gate's), so the endpoints are taken again while a
# pass makes a swap.
for {set pass 1} {$pass <= 3} {incr pass} {
set later_before $later
set names {}
foreach path_end [skew_ends $skew_ports $target] {
    lappend names [get_full_name [$path_end pin]]
}
puts "Clock pass $pass: [llength $names] endpoints under $target ps"
foreach name $names {
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach buffer [lrange [skew_chain $inst] 0 [expr {$skew_chain_max - 1}]] {
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0] slack]
        if {$slack >= $target} {
            break
        }
        set master [$buffer getMaster]
        set vt [vt_of $master]
        if {$vt ni {SL L}} {
            continue
        }
        set slow [vt_variant $master [dict get $slower $vt]]
        if {$slow eq ""} {
            continue
        }
        lassign [skew_wns] setup_before hold_before
        $buffer swapMaster $slow
        lassign [skew_wns] setup_after hold_after
        if {($setup_after < $skew_setup_margin && $setup_after < $setup_before) ||
            ($hold_after < $skew_hold_margin && $hold_after < $hold_before)} {
            $buffer swapMaster $master
            puts [format "  stop at %s for %s: setup %.1f ps, hold %.1f ps" [$buffer getName] $name $setup_after $hold_after]
            break
        }
        lappend swaps "[$buffer getName] [$master getName] -> [$slow getName]"
        incr later
    }
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0] slack]
    puts [format "  %s: %.1f ps" $name $slack]
}
if {$later == $later_before} {
    break
}
}
puts "Clock buffers one step slower: $later"
foreach line $swaps {
    puts "  swap $line"
}
skew_report "After the swaps"
set left [llength [skew_ends $skew_ports $target]]
puts "Paths from $skew_ports still under $target ps: $left"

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
