# ==============================================================================
# 4_1_cts_top.tcl
# Clock tree of a level with partitions, and its balance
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
# Tree of the top's registers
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

# The builder pads the tree of the clock gates with delay buffers until the
# gates are clocked with the registers, which leaves every gated register a
# gate and a subtree late. The padding is taken out, and the balance below
# delays gated branches above their gates by what their registers need.
set padding {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        lappend padding $inst
    }
}
foreach inst $padding {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "Removed [llength $padding] delay buffers of the builder"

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
$root setLocation [expr {int($clock_x)}] [expr {int($clock_y) - 2000}]
$root setPlacementStatus PLACED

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
# clock pin, so it is clocked with the flops around it. The partition clock pins are fed below.
set partition_pins {}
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
        lappend partition_pins [list $inst $iterm $pin_x $pin_y]
    }
}

# ------------------------------------------------------------------------------
# Trunk and partition branches
# ------------------------------------------------------------------------------

# A clock buffer at a point, fed from a net; its output net is returned.
proc clock_buffer {feed x y master name} {
    global block
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

set dbu [$block getDbUnitsPerMicron]
set decoder_pins {}
set tx_pin {}
foreach entry $partition_pins {
    if {[[[lindex $entry 0] getMaster] getName] eq "lane_decoder"} {
        lappend decoder_pins $entry
    } else {
        set tx_pin $entry
    }
}
set decoder_pins [lsort -real -index 3 $decoder_pins]
if {[llength $decoder_pins] != 4 || $tx_pin eq ""} {
    error "expected four decoder clock pins and one transmit clock pin"
}

# The trunk runs from the clock pin down the spine to the tap, level with the
# middle of the four decoder pins and just east of them.
set decoder_x [lindex $decoder_pins 0 2]
set tap_x [expr {$decoder_x + $clock_tap_offset * $dbu}]
set tap_y [expr {([lindex $decoder_pins 1 3] + [lindex $decoder_pins 2 3]) / 2.0}]
set trunk [buffer_chain $root_net $clock_x $clock_y $tap_x $tap_y \
    $clock_trunk_spacing $partition_clock_buffer clock_trunk]
set trunk_net [[[lindex $trunk end] findITerm Y] getNet]
puts [format "Trunk: %d buffers to %.1f %.1f um" [llength $trunk] [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]]

# The top's own tree moves from the clock pin to a branch from the tap.
set tree_roots {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [[lindex $trunk 0] getName]} {
        lappend tree_roots $iterm
    }
}
lassign [[[lindex $tree_roots 0] getInst] getLocation] tree_x tree_y
set top_chain [buffer_chain $trunk_net $tap_x $tap_y $tree_x $tree_y \
    $clock_trunk_spacing $partition_clock_buffer clock_top_branch]
foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect [[[lindex $top_chain end] findITerm Y] getNet]
}

# The decoders hang on an H-tree of equal wire: from the tap up and down to
# the middle of each pair, then to a buffer at each pin. Every leg is about
# 66 um long, so that no leg needs a repeater of its own, and no branch
# carries delay buffers, which would not track from SS to FF.
set htree_net [clock_buffer $trunk_net $tap_x $tap_y $partition_clock_buffer clock_htree]
foreach [list pair first second] [list upper 2 3 lower 0 1] {
    set pair_y [expr {([lindex $decoder_pins $first 3] + [lindex $decoder_pins $second 3]) / 2.0}]
    set mid_net [clock_buffer $htree_net $tap_x [expr {($tap_y + $pair_y) / 2.0}] \
        $partition_clock_buffer clock_htree_${pair}_mid]
    set pair_net [clock_buffer $mid_net $tap_x $pair_y $partition_clock_buffer clock_htree_$pair]
    foreach index [list $first $second] {
        lassign [lindex $decoder_pins $index] inst iterm pin_x pin_y
        set pin_net [clock_buffer $pair_net [expr {$pin_x + $clock_pin_offset * $dbu}] $pin_y \
            $partition_clock_buffer clock_htree_[$inst getName]]
        $iterm connect $pin_net
    }
}
foreach entry [$htree_net getITerms] {
    if {[$entry isOutputSignal]} {
        set htree_root [$entry getInst]
    }
}

# The transmit partition's pin gets a branch of its own from the tap.
lassign $tx_pin tx_inst tx_iterm tx_x tx_y
set tx_chain [buffer_chain $trunk_net $tap_x $tap_y [expr {$tx_x - $clock_pin_offset * $dbu}] $tx_y \
    $clock_trunk_spacing $partition_clock_buffer "clock_feed_[$tx_inst getName]"]
$tx_iterm connect [[[lindex $tx_chain end] findITerm Y] getNet]

detailed_placement

# Long wires that the builder left between its levels are buffered. In run
# 034 a buffer of its fourth level stood in the middle of the die and fed the
# transmit output stage's leaves in the north-west corner over about 440 um
# of wire (742 ps at the slow corner). The trunk and the H-tree keep their
# legs under this length.
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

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

# The top's two trees (free registers, and clock gates) get their roots far
# apart, and the repeaters on the wires to them left lane registers 250 ps
# apart, with about 5% of the registers behind one more branch of repeaters. Every leaf below a high percentile of the registers' arrival at the
# slow corner gets buffers ahead of it, in passes that read the arrivals again,
# since chained buffers do not add equal steps.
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

# Arrivals of the registers by leaf net; partitions and SRAMs count as
# registers to the timer and are left out.
proc leaf_arrivals {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set net [sta::Pin_net $pin]
        if {$net eq "NULL" || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [rise_arrival $pin max]
        if {$arrival ne ""} {
            dict lappend found [[sta::sta_to_db_net $net] getName] $arrival
        }
    }
    return $found
}

set leaves [leaf_arrivals]
set all_arrivals [lsort -real [concat {*}[dict values $leaves]]]
set target [lindex $all_arrivals [expr {int([llength $all_arrivals] * $balance_percentile / 100)}]]

set balance_master [[ord::get_db] findMaster $balance_buffer]
set inserted 0

# Buffers ahead of an input pin, on the net that feeds it
proc delay_pin {input steps} {
    global block balance_master inserted
    set feed [$input getNet]
    lassign [[$input getInst] getLocation] x y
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
}

# The clock gate above a leaf, through the tree's buffers, if there is one
proc gate_above {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A gated branch is delayed above its gate by the least that its leaves
# need, so that the gate's clock pin moves with its registers. Delayed below
# the gate, the enables lost up to 189 ps of their cycle.
set gate_need {}
dict for {net_name arrivals} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set gate [gate_above [$block findNet $net_name]]
    if {$gate eq ""} {
        continue
    }
    set need [expr {$target - $mean}]
    set name [$gate getName]
    if {![dict exists $gate_need $name] || $need < [dict get $gate_need $name]} {
        dict set gate_need $name $need
    }
}
set gates 0
dict for {name need} $gate_need {
    set steps [expr {int(floor($need / $feed_step_ps))}]
    if {$steps > 0} {
        delay_pin [[$block findInst $name] findITerm CLK] $steps
        incr gates
    }
}
puts [format "Balance above gates: %d gates, %d buffers" $gates $inserted]
estimate_parasitics -placement
report_worst_slack -max -digits 1
set leaves [leaf_arrivals]

for {set pass 0} {$pass < $balance_passes} {incr pass} {
    set balanced 0
    dict for {net_name arrivals} $leaves {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set steps [expr {int(floor(($target - $mean) / $feed_step_ps))}]
        if {$pass == $balance_passes - 1} {
            set steps [expr {int(round(($target - $mean) / $balance_step_ps))}]
        }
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
        delay_pin [$driver findITerm A] $steps
        incr balanced
    }
    puts [format "Balance pass %d: %d leaves toward %.1f ps, %d buffers in all" $pass $balanced $target $inserted]
    # Arrivals are searched again only once a slack is asked for.
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    set leaves [leaf_arrivals]
}
set all_arrivals [lsort -real [concat {*}[dict values $leaves]]]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
puts [format "Registers after the balance: %.1f to %.1f ps, median %.1f ps" \
    [lindex $all_arrivals 0] [lindex $all_arrivals end] $median]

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

estimate_parasitics -placement
report_worst_slack -max -digits 1
set targets {}
foreach entry $partition_pins {
    set inst [lindex $entry 0]
    set pin_arrival [rise_arrival [sta::find_pin [$inst getName]/clk] max]
    set registers [expr {$pin_arrival + [view_latency [[$inst getMaster] getName]]}]
    dict set targets [$inst getName] $registers
    puts [format "Partition %s: pin %.1f ps, registers %.1f ps" [$inst getName] $pin_arrival $registers]
}
set decoder_registers {}
foreach entry $decoder_pins {
    lappend decoder_registers [dict get $targets [[lindex $entry 0] getName]]
}
set decoder_mean [expr {[tcl::mathop::+ {*}$decoder_registers] / [llength $decoder_registers]}]
set tx_registers [dict get $targets [$tx_inst getName]]
set target [tcl::mathfunc::max $median $decoder_mean $tx_registers]

# The branch that is early gets delay buffers at its head: the H-tree as a
# whole, the transmit branch, or the top's own tree at the tap.
set steps [expr {int(round(($target - $decoder_mean) / $feed_step_ps))}]
if {$steps > 0} {
    add_head [list $htree_root] $steps $balance_buffer clock_htree_delay
}
puts "Decoders: $steps buffers added at the H-tree's root"
set steps [expr {int(round(($target - $tx_registers) / $feed_step_ps))}]
if {$steps > 0} {
    add_head $tx_chain $steps $balance_buffer "clock_feed_[$tx_inst getName]_delay"
}
puts "Partition [$tx_inst getName]: $steps buffers added"

set steps [expr {int(round(($target - $median) / $feed_step_ps))}]
if {$steps > 0} {
    add_head $top_chain $steps $balance_buffer clock_tree_delay
}
puts "Top tree: $steps buffers added toward [format %.1f $target] ps"
detailed_placement

optimize_mirroring
check_placement -verbose

# Repair follows in a session of its own, which reads the SDC on the final
# tree, so that the port budgets count from the same mean as sign-off's.
write_db $out/4_1_cts.odb
set stage 4_1_cts
source flow/report.tcl
