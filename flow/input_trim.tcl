# ==============================================================================
# input_trim.tcl
# Input hold buffers trimmed toward a flat setup target
# ==============================================================================

# The top's own timing reads a partition through its timing view, and its
# port budgets from the mean clock arrival of its own registers. Flat timing
# counts them from the mean over every register, the partitions' included,
# and can read an input path later than the top does. Each input port whose
# setup slack here is below the target gets buffers on its path swapped to a
# faster threshold voltage or taken out, as far as its hold slack allows. A
# step is {names master_from master_to slow_gain_ps fast_loss_ps}, with an
# empty master_to for a removal, and its delays are estimates. Steps that
# start from the same names and master share those buffers.

# Buffers in the chain of single-load buffers behind a port, port side first
proc input_chain {port} {
    set buffers {}
    set net [[sta::sta_to_db_port $port] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $buffers
}

# Fewest picoseconds of hold for the gain, else the most gain that fits:
# the count of each step, its gain and its loss
proc input_trim_choice {need spare pools steps {counts {}} {best {}}} {
    set index [llength $counts]
    if {$index == [llength $steps]} {
        set gain 0.0
        set loss 0.0
        set used {}
        foreach step $steps count $counts {
            lassign $step names from - step_gain step_loss
            dict incr used "$names $from" $count
            set gain [expr {$gain + $count * $step_gain}]
            set loss [expr {$loss + $count * $step_loss}]
        }
        dict for {pool count} $used {
            if {$count > [dict get $pools $pool]} {
                return $best
            }
        }
        if {$loss > $spare} {
            return $best
        }
        if {![llength $best]} {
            return [list $counts $gain $loss]
        }
        lassign $best - best_gain best_loss
        set met      [expr {$gain >= $need}]
        set best_met [expr {$best_gain >= $need}]
        if {($met && (!$best_met || $loss < $best_loss)) || (!$met && !$best_met && $gain > $best_gain)} {
            return [list $counts $gain $loss]
        }
        return $best
    }
    lassign [lindex $steps $index] names from
    for {set count 0} {$count <= [dict get $pools "$names $from"]} {incr count} {
        set best [input_trim_choice $need $spare $pools $steps [concat $counts $count] $best]
    }
    return $best
}

# One entry per port: name, setup, hold, need, removals, swaps, estimates.
# Removals come from the partition side, swaps from the port side.
proc plan_input_trim {ports setup_target_ps hold_margin_ps steps} {
    set plans {}
    foreach port [get_ports $ports] {
        # A path end goes stale at the next search, so its slack is read first.
        set setup_paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
        if {![llength $setup_paths]} {
            continue
        }
        set setup [get_property [lindex $setup_paths 0] slack]
        set hold_paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {![llength $hold_paths]} {
            continue
        }
        set hold [get_property [lindex $hold_paths 0] slack]
        set need [expr {$setup_target_ps - $setup}]
        if {$need <= 0} {
            continue
        }

        set chain [input_chain $port]
        set pools {}
        set members {}
        foreach step $steps {
            lassign $step names from
            set found {}
            foreach inst $chain {
                if {[string match $names [$inst getName]] && [[$inst getMaster] getName] eq $from} {
                    lappend found [$inst getName]
                }
            }
            dict set pools "$names $from" [llength $found]
            dict set members "$names $from" $found
        }
        set choice [input_trim_choice $need [expr {$hold - $hold_margin_ps}] $pools $steps]
        if {![llength $choice]} {
            set choice [list [lrepeat [llength $steps] 0] 0.0 0.0]
        }
        lassign $choice counts gain loss

        set removals {}
        set swaps {}
        set taken {}
        foreach step $steps count $counts {
            lassign $step names from to
            set pool "$names $from"
            set free [dict get $members $pool]
            if {$to eq ""} {
                set free [lreverse $free]
            }
            set remaining {}
            foreach name $free {
                if {$name ni $taken} {
                    lappend remaining $name
                }
            }
            set picked [lrange $remaining 0 [expr {$count - 1}]]
            lappend taken {*}$picked
            if {$to eq ""} {
                lappend removals {*}$picked
            } else {
                foreach name $picked {
                    lappend swaps [list $name $to]
                }
            }
        }
        lappend plans [list [get_full_name $port] $setup $hold $need $removals $swaps $gain $loss]
    }
    return $plans
}

# A level may apply the removals and the swaps apart, since the incremental
# global route cannot follow a swapped cell's pins (GRT-0703).
proc apply_input_trim {plans {parts {remove swap}}} {
    set removed {}
    set swapped 0
    foreach plan $plans {
        lassign $plan name setup hold need removals swaps gain loss
        if {"swap" in $parts} {
            foreach swap $swaps {
                lassign $swap inst_name master
                [[ord::get_db_block] findInst $inst_name] swapMaster [[ord::get_db] findMaster $master]
            }
            incr swapped [llength $swaps]
        }
        if {"remove" in $parts} {
            lappend removed {*}$removals
        }
        if {$parts ne "swap"} {
            set short [expr {$gain < $need ? " short" : ""}]
            puts [format "Input trim %s: setup %.1f ps, hold %.1f ps, need %.1f ps, %d removed, %d swapped, estimate +%.1f -%.1f ps%s" \
                $name $setup $hold $need [llength $removals] [llength $swaps] $gain $loss $short]
        }
    }
    if {[llength $removed]} {
        # An empty list would strip every buffer of the design.
        remove_buffers {*}$removed
    }
    return [list [llength $removed] $swapped]
}
