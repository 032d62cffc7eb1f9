# ==============================================================================
# clock_split.tcl
# Clock nets split after the route where their wires are too slow
# ==============================================================================

# The global router keeps only the clock tree's root nets on the clock
# layers; the nets below run on M2 to M5 like signals. After the route a
# BUFx8 leaf of 20 to 40 sinks over 25 to 35 um of M3 gave clock pins up to
# 120 ps of slew at the slow corner and 101.6 ps at the typical one, against
# 60 ps (transmit partition, run 023), and the BUFx12f nets above the leaves,
# 20 leaf buffers over 115 to 145 um of wire, brought 70 ps to the leaves'
# inputs. Most of that is wire, so a larger driver does not help: a clock
# buffer whose slowest load pin is over the limit is split in two along its
# net's longer side. The half away from the buffer gets a buffer of the same
# cell at its centre, fed from the same input net, and the buffer itself
# moves to the centre of the half it keeps. Each half has half the wire, and
# every sink keeps its level in the tree, but the split net's sinks then
# arrive earlier by the wire that the split takes away, and the other loads
# of the parent net later by the new buffer's load: on the transmit
# partition's routed layout a leaf went from 58.5 to 30.7 ps and a parent
# from 46.9 to 64.9 ps at the slow corner (run 036), which the repair after
# the split must recover in setup and hold.
#
# Buffers are split from the root down, so that a leaf sees its new parent.
# Returns the number of nets split and sets ::clock_split_moved to the
# buffers that moved, which the caller legalizes with the new ones. The
# caller reroutes every net whose pins changed.

# The clock buffers above a register clock pin, up to a clock gate or a port
proc clock_buffers_above {iterm depth_var} {
    upvar $depth_var depths
    set chain {}
    set net [$iterm getNet]
    for {set guard 0} {$guard < 32 && $net ne "NULL"} {incr guard} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    # Depth counts from the top of the chain.
    set length [llength $chain]
    for {set index 0} {$index < $length} {incr index} {
        set name [[lindex $chain $index] getName]
        set depth [expr {$length - 1 - $index}]
        if {![dict exists $depths $name] || [dict get $depths $name] > $depth} {
            dict set depths $name $depth
        }
    }
}

proc split_slow_clock_nets {limit_ps {buffer_prefix clkbuf_split_} {net_prefix clknet_split_}} {
    set block [ord::get_db_block]
    set ::clock_split_moved {}

    # Every clock buffer above a register, by its depth
    set depths {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        clock_buffers_above $iterm depths
    }

    # The slowest load pin of each buffer's net
    set order {}
    dict for {name depth} $depths {
        set driver [$block findInst $name]
        set worst 0.0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $limit_ps} {
            lappend order [list $depth $name]
        }
    }
    set order [lsort -integer -index 0 $order]

    set split 0
    foreach entry $order {
        set driver  [$block findInst [lindex $entry 1]]
        set out_net [[$driver findITerm Y] getNet]
        set in_net  [[$driver findITerm A] getNet]

        # Loads ordered along the net's longer side
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        if {[llength $loads] < 4} {
            continue
        }
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$dy > $dx ? 2 : 1}]
        set loads [lsort -integer -index $axis $loads]

        # The half away from the buffer moves to the new buffer.
        set half [expr {[llength $loads] / 2}]
        set low  [lrange $loads 0 [expr {$half - 1}]]
        set high [lrange $loads $half end]
        lassign [$driver getLocation] driver_x driver_y
        set driver_at [expr {$axis == 2 ? $driver_y : $driver_x}]
        set low_end [lindex $low end $axis]
        if {$driver_at <= $low_end} {
            set kept  $low
            set moved $high
        } else {
            set kept  $high
            set moved $low
        }

        set buffer_name "$buffer_prefix$split"
        set net_name    "$net_prefix$split"
        set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
        set net    [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $net
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        # With ::clock_split_keep_driver set, the net's driver keeps its
        # place and only the new buffer goes to its half's centre.
        set placed [list $buffer $moved]
        if {![info exists ::clock_split_keep_driver] || !$::clock_split_keep_driver} {
            lappend placed $driver $kept
        }
        foreach {inst half_loads} $placed {
            set sum_x 0
            set sum_y 0
            foreach load $half_loads {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set count [llength $half_loads]
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        if {[llength $placed] > 2} {
            lappend ::clock_split_moved [$driver getName]
        }
        incr split
    }
    return $split
}
