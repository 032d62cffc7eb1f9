# ==============================================================================
# 4_1_cts.tcl
# Clock tree and its balance
# ==============================================================================

set input   $::env(FLOW_OUT)/3_place.odb
set timing  1
set closure 1
source flow/load.tcl

set block [ord::get_db_block]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# The clock gate wrapper names the RVT cell. Its delay grows faster than the
# LVT tree's from the fast to the slow corner, so gated branches balanced at
# one corner were 80 ps late at the other. The gates are swapped to LVT.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
puts "Swapped $swapped clock gates to $clock_gate_cell"

# ------------------------------------------------------------------------------
# Sinks kept off the builder
# ------------------------------------------------------------------------------

# The builder puts SRAMs and partitions on a macro tree of their own, which
# clocked them up to 150 ps before the flops. Their clock pins are taken off
# here and joined to the register tree, or the partitions' own feed, below.
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend held [list $iterm $net]
    $iterm disconnect
}
puts "Held [llength $held] macro clock pins off the tree"

# ------------------------------------------------------------------------------
# Small gated nets
# ------------------------------------------------------------------------------

source flow/clock_gates.tcl

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# Clock wires are estimated on M5 (19 ohm/um) and not at the platform's
# 51 ohm/um, which would make the builder add a third more levels.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter

# The builder gives each tree's root nets a double-spacing rule, the trees
# below clock gates included. Where many gates sit together, their root nets
# leave one small area side by side: the decoder's 120 deinterleaver slot
# gates stood within 20 x 20 um, and most of its router's violations were
# spacing and end-of-line rules on those nets there (run 023). A level may
# route the trees below its clock gates without the rule.
proc below_clock_gate {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
if {[info exists gated_tree_ndr] && !$gated_tree_ndr} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [below_clock_gate $net]} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "Double-spacing rule taken off $cleared nets below clock gates"
}

# The builder leaves its roots away from the clock pin, where the port's
# driver (BUFx2 in the SDC) took 110 ps in a partition and 540 ps at the top
# to reach them. A root buffer at the pin takes the port net's loads, and
# long clock wires are buffered before any latency is measured.
set clock_bterm [$block findBTerm clk]
set port_net [$clock_bterm getNet]
lassign [centre [[lindex [$clock_bterm getBPins] 0] getBBox]] clock_x clock_y
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_root]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set die [$block getDieArea]
set root_x [expr {min(max(int($clock_x), [$die xMin] + 2000), [$die xMax] - 4000)}]
set root_y [expr {min(max(int($clock_y), [$die yMin] + 2000), [$die yMax] - 2000)}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
detailed_placement
repair_clock_nets -max_wire_length $clock_wire_length

# ------------------------------------------------------------------------------
# SRAM and partition clock pins
# ------------------------------------------------------------------------------

# Leaf buffers below a net: buffers whose output drives a register.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        set drives_register 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match CKINV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves $iterm
                }
            }
        }
    }
    return $leaves
}

# A chain of buffers from the clock pin placed at even steps along a path
proc buffer_chain {feed from_x from_y to_x to_y spacing master prefix} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $spacing)))}]
    set chain {}
    for {set index 0} {$index < $count} {incr index} {
        # Down from the north edge first, then across
        set travelled [expr {$length * ($index + 1) / $count * $dbu}]
        set vertical [expr {abs($to_y - $from_y)}]
        if {$travelled <= $vertical} {
            set x $from_x
            set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * $travelled}]
        } else {
            set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($travelled - $vertical)}]
            set y $to_y
        }
        set name "${prefix}_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set feed $output
    }
    return $chain
}

# An SRAM or a held clock gate joins the leaf net whose driver is nearest its
# clock pin, so it is clocked with the flops around it. A partition clock pin
# gets a buffered feed of its own from the clock pin, because the partition's
# own tree brings the insertion delay. The feeds and the top's tree are balanced further down.
set partition_feeds {}
foreach entry $held {
    lassign $entry iterm net
    set inst [$iterm getInst]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    if {[regexp {^(fakeram|ICG)} [[$inst getMaster] getName]]} {
        set best ""
        set best_distance -1
        foreach leaf [leaf_buffers $net] {
            lassign [[$leaf getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect $net
            puts "[$inst getName]: no leaf found, joined the root net"
        } else {
            $iterm connect [$best getNet]
            puts [format "%s: leaf %s at %.1f um" [$inst getName] [[$best getInst] getName] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    } else {
        set chain [buffer_chain $root_net $clock_x $clock_y $pin_x $pin_y \
            $partition_feed_spacing $partition_clock_buffer "clock_feed_[$inst getName]"]
        $iterm connect [[[lindex $chain end] findITerm Y] getNet]
        lappend partition_feeds [list $inst $iterm $chain]
        puts "Partition [$inst getName]: clock feed of [llength $chain] buffers"
    }
}

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# The SDC is read again once the tree stands, so its port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/budgets.tcl
sdc_on_parasitics
report_worst_slack -max -digits 1

# The builder's balance of gated branches against the free tree left the free
# registers (the port registers among them) 30 to 60 ps early at the slow
# corner. Each leaf whose registers are early
# at the slow corner gets buffers ahead of it, one for each step below the
# median.
proc rise_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set arrival [sta::time_sta_ui [[$paths next] arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

set leaf_arrivals {}
set all_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set net [sta::Pin_net $pin]
    if {$net eq "NULL"} {
        continue
    }
    set arrival [rise_arrival $pin max]
    if {$arrival eq ""} {
        continue
    }
    dict lappend leaf_arrivals [[sta::sta_to_db_net $net] getName] $arrival
    lappend all_arrivals $arrival
}
set all_arrivals [lsort -real $all_arrivals]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]

set balance_master [[ord::get_db] findMaster $balance_buffer]
set balanced 0
set inserted 0
dict for {net_name arrivals} $leaf_arrivals {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set steps [expr {int(round(($median - $mean) / $balance_step_ps))}]
    if {$steps < 1} {
        continue
    }
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    lassign [$driver getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        set name "clock_balance_${inserted}"
        set buffer [odb::dbInst_create $block $balance_master $name]
        set buffered [odb::dbNet_create $block "${name}_net"]
        $buffered setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $buffered
        incr inserted
    }
    $input disconnect
    $input connect $feed
    incr balanced
}
puts [format "Balanced %d leaves with %d buffers to the median of %.1f ps" $balanced $inserted $median]

# ------------------------------------------------------------------------------
# Partitions against the top's tree
# ------------------------------------------------------------------------------

# A partition's registers are clocked at its pin's arrival plus the mean of
# its own tree, which its slow view gives as the bounds of its clock tree
# path. The later of the top's median and the partitions' registers sets the
# target, and the rest get buffers at the head of their feed or of the tree.
proc view_latency {master} {
    set text [read [set file [open $::env(FLOW_BUILD)/$master/${master}_slow.lib]]]
    close $file
    set bounds {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w*\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> value]} {
            error "no $kind clock tree path in the view of $master"
        }
        lappend bounds $value
    }
    return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

proc add_head {chain count master prefix} {
    global block
    set first [lindex $chain 0]
    set input [$first findITerm A]
    set feed [$input getNet]
    lassign [$first getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_$index"]
        set output [odb::dbNet_create $block "${prefix}_${index}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $output
    }
    $input disconnect
    $input connect $feed
}

if {[llength $partition_feeds]} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    set targets {}
    foreach feed $partition_feeds {
        lassign $feed inst iterm chain
        set pin_arrival [rise_arrival [sta::find_pin [$inst getName]/clk] max]
        set registers [expr {$pin_arrival + [view_latency [[$inst getMaster] getName]]}]
        dict set targets [$inst getName] $registers
        puts [format "Partition %s: pin %.1f ps, registers %.1f ps" [$inst getName] $pin_arrival $registers]
    }
    set target [tcl::mathfunc::max $median {*}[dict values $targets]]
    foreach feed $partition_feeds {
        lassign $feed inst iterm chain
        set steps [expr {int(round(($target - [dict get $targets [$inst getName]]) / $balance_step_ps))}]
        if {$steps > 0} {
            add_head $chain $steps $balance_buffer "clock_feed_[$inst getName]_delay"
        }
        puts "Partition [$inst getName]: $steps buffers added"
    }

    # The top's own tree hangs on the root beside the feeds' heads.
    set steps [expr {int(round(($target - $median) / $balance_step_ps))}]
    if {$steps > 0} {
        set heads {}
        foreach feed $partition_feeds {
            lappend heads [[lindex [lindex $feed 2] 0] getName]
        }
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $heads} {
                lappend loads $iterm
            }
        }
        set feed $root_net
        for {set index 0} {$index < $steps} {incr index} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] "clock_tree_delay_$index"]
            set output [odb::dbNet_create $block "clock_tree_delay_${index}_net"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {int($clock_x)}] [expr {int($clock_y) - 1000}]
            $buffer setPlacementStatus PLACED
            set feed $output
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $feed
        }
    }
    puts "Top tree: $steps buffers added toward [format %.1f $target] ps"
}
detailed_placement

optimize_mirroring
check_placement -verbose

# Repair follows in a session of its own, which reads the SDC on the final
# tree, so that the port budgets count from the same mean as sign-off's.
write_db $out/4_1_cts.odb
set stage 4_1_cts
source flow/report.tcl
