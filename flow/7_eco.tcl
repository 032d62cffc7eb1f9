# ==============================================================================
# 7_eco.tcl
# Timing ECO on the routed and extracted layout
# ==============================================================================

# The stage reads the routed and extracted database of FLOW_ECO_FROM
# (6_final) and writes FLOW_ECO_STAGE (7_eco); a level may follow it with a
# second ECO on its result (8_eco from 7_eco).
set eco_from  [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "6_final"}]
set eco_stage [expr {[info exists ::env(FLOW_ECO_STAGE)] ? $::env(FLOW_ECO_STAGE) : "7_eco"}]
# FLOW_ECO_PART: "all" (default), "clock" (the clock changes only, written
# as FLOW_ECO_STAGE.clock.odb and .spef) or "repair" (the repair only, on
# FLOW_ECO_FROM = FLOW_ECO_STAGE.clock), so that a level may save the
# database between its two routes.
set eco_part [expr {[info exists ::env(FLOW_ECO_PART)] ? $::env(FLOW_ECO_PART) : "all"}]
set input   $::env(FLOW_OUT)/$eco_from.odb
# FLOW_ECO_RESUME: set by the stage itself, not by make. When the final
# detailed route stops with DRT-1231, the stage takes that route again in a
# new session, which reads the database written ahead of it
# (FLOW_ECO_STAGE.preroute.odb), moves the cells named here (see
# eco_detailed_route) and routes, so that no state of the stopped router is
# carried over.
set eco_resume [expr {[info exists ::env(FLOW_ECO_RESUME)] ? $::env(FLOW_ECO_RESUME) : ""}]
if {$eco_resume ne ""} {
    set input $::env(FLOW_OUT)/$eco_stage.preroute.odb
}
set timing  1
set closure 1
set ::clock_tree_built 1

# Partition views
# The top was built on the partitions' clock-stage views, and sign-off times
# it on their hand-off views, where a scan input's hold read 21 ps worse (run
# 021). The ECO reads the hand-off views in their place.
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
source flow/hold_trim.tcl

if {$eco_resume eq ""} {
    foreach corner $corners {
        read_spef -corner $corner $out/$eco_from.spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Snapshot of every net's pins, places and cells
# ------------------------------------------------------------------------------

# Settings of a level's ECO, where it has any (flow/config/LEVEL_eco.tcl):
#   clock_split_rounds  rounds of clock net splits, each routed and extracted
#   eco_keep_vt_swaps   a cell swapped to another threshold voltage keeps its
#                       place and wires (the kit's VT variants of a cell have
#                       the same size and pins; only the implant layer differs)
#   eco_slew_margin     percent of slew margin for repair_design
#   eco_hold_margin     hold margin (ps) of the hold repair
#   eco_setup_margin    setup margin (ps) of the setup repairs
set clock_split_rounds 1
set eco_keep_vt_swaps  0
set eco_slew_margin    0
set eco_hold_margin    $hold_margin
set eco_setup_margin   0
#   eco_spef_refresh    times the extracted parasitics are read again after
#                       the setup repair, which is then run again
#   eco_refresh_kept    read again only the nets that the repair left alone
set eco_spef_refresh   0
set eco_refresh_kept   1
#   eco_port_clock_window  ps from their mean beyond which the port
#                       registers' leaves are balanced on the extracted
#                       layout (0: not at all)
set eco_port_clock_window 0
#   eco_port_clock_add  1: the balance also adds buffers ahead of early
#                       leaves; 0: it only takes balance buffers out
set eco_port_clock_add 1
#   eco_chain_removal   {max_slack_ps min_hold_ps est_hold_ps max_distance_um}
#                       for flow/buffer_chains.tcl ahead of the repair, or
#                       empty for none
set eco_chain_removal {}
#   eco_clock_routes    1: each clock round is legalized, routed and extracted
#                       on its own; 0: the port register balance and one
#                       split round are routed and extracted together
#   eco_drt_end_iter    passes of the ECO's detailed routes (empty: the
#                       level's drt_end_iter)
#   eco_drt_threads     threads of the ECO's detailed routes (empty: the
#                       level's drt_threads)
#   eco_clear_ndr       1: the clock tree's double-spacing rule is taken off
#                       its nets ahead of the ECO's routes, whose router
#                       otherwise reads that rule against the fixed pin
#                       shapes at those nets' pins and cannot clear it
set eco_clock_routes 1
set eco_drt_end_iter {}
set eco_drt_threads  {}
set eco_clear_ndr    0
#   eco_gate_push       {max_slack_ps min_hold_ps step_ps max_levels}: clock
#                       gates whose enable misses are clocked later, by a
#                       level of balance buffers moved from below them to
#                       ahead of them (flow/clock_eco.tcl), or empty for none
#   eco_branch_leaf_ps  registers on clock nets that also feed clock cells,
#                       whose clock pin is slower than this at the slow
#                       corner, get a leaf buffer of their own (0: none)
#   eco_layers_first    1: the routing layers and the global route's layer
#                       adjustments are set ahead of the first incremental
#                       global route, as in 5_1_grt.tcl; 0: only ahead of
#                       the detailed routes
set eco_gate_push      {}
set eco_branch_leaf_ps 0
set eco_layers_first   0
if {[file exists flow/config/$::env(FLOW_LEVEL)_eco.tcl]} {
    source flow/config/$::env(FLOW_LEVEL)_eco.tcl
}

# A cell's footprint: its master, or with eco_keep_vt_swaps the master less
# its threshold voltage suffix.
proc footprint {master} {
    if {$::eco_keep_vt_swaps} {
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
    }
    return $master
}

proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[$inst getOrient]/[footprint [[$inst getMaster] getName]]"
    }
    return [lsort $pins]
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

source flow/clock_split.tcl
source flow/config/$::env(FLOW_LEVEL)_route.tcl
if {$eco_drt_end_iter ne ""} {
    set drt_end_iter $eco_drt_end_iter
}
if {$eco_drt_threads ne ""} {
    set drt_threads $eco_drt_threads
}

if {$eco_layers_first} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

if {$eco_clear_ndr} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "Double-spacing rule taken off $cleared nets"
}

# Only new and resized cells, and those named, may move.
proc place_changed {masters {movable {}}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {$name in $movable} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The router reroutes a net only once its old wires are gone.
proc unroute_changed {before} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    return $rerouted
}

proc snapshot {} {
    set before {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set before [$net getName] [net_shape $net]
    }
    return $before
}

proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Clock pins at the typical corner read about 0.85 of their slow-corner slew
# (101.6 against 119.9 ps on the transmit partition's worst pin, run 023), so
# a clock net is split where a load pin's slow-corner slew exceeds 62 ps,
# about 53 ps at the typical corner against the limit of 60. The split nets
# are routed and extracted before the timing repair, which then sees their
# real delay.
set clock_split_slew_ps 62
set eco_spef $out/$eco_from.spef
# The SDC counts the port budgets from the register clock pin nearest the
# registers' mean arrival (at_mean_arrival), which it picks when it is read.
# Read with the database, ahead of any parasitics, it picked a pin that the
# extracted wires put away from the mean, so the ECO's port budgets differed
# from sign-off's. It is read again whenever the clock or the parasitics
# change.
source flow/budgets.tcl
proc reread_sdc {} {
    sdc_on_parasitics
}
reread_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The detailed route of an ECO can stop with DRT-1231 (a pin without an
# access point) on a cell that the ECO did not move: the transmit
# partition's 8_eco in run 026, and its 7_eco in a clean build of run 030,
# where the cell, a scan flop, kept the place that it had in the routed
# 6_final, beside cells that the ECO's legalization could move. Routed
# again from the guides with every signal and clock wire destroyed, that
# route ended with the 270 violations it had met at 30% of its first pass
# (run 030), so the cause lies in the cells' places and not in the wires.
# The router names the pin in its log only, which is read back here. The
# cell kept the place where its pin had access in 6_final, so the cell is
# moved by one site, to the side with more room, and legalized again with
# only the cells of its row within 3 um free to move; the nets whose pins
# moved lose their wires, and the route is taken again, for up to three
# such cells in one route.
# Taken again in the same session, after the router had stopped, the route
# did not converge: the transmit partition's 7_eco in the clean build of
# run 031 began the second route with 17,148 violations where the first had
# had 14,832, and ended its 65 passes at 501, which a new session (its 8_eco)
# then cleared in four passes; its 8_eco stopped with DRT-1231 in its final
# route and began the second route with 16,842 violations against 5,458.
# So the final route (flow/eco_route.tcl) is taken again in a new session
# from the database written ahead of it, with every cell named so far moved
# there; the routes of clock changes are still taken again in the same
# session.
proc eco_detailed_route {args} {
    for {set round 0} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* $message] || $round >= 3
            || [llength $::eco_resume] >= 3
            || ![regexp {Pin (\S+)/\S+ does not have access point} $text -> name]} {
            error $message
        }
        if {[info exists ::eco_route_final] && $::eco_route_final} {
            eco_route_again $name
        }
        eco_respace $name
    }
}

# The final route taken again in a new session, with name added to the cells
# moved; the stage ends with that session's result.
proc eco_route_again {name} {
    set ::env(FLOW_ECO_RESUME) [concat $::eco_resume [list $name]]
    puts "DRT-1231 on $name: the final route is taken again in a new session\
        from $::eco_stage.preroute.odb, with $::env(FLOW_ECO_RESUME) moved"
    flush stdout
    if {[catch {exec openroad -no_init -exit flow/7_eco.tcl >@stdout 2>@stderr}]} {
        puts "The new session of the final route failed"
        exit 1
    }
    exit 0
}

proc eco_respace {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "DRT-1231 names $name, which the block does not hold"
    }
    set box [$inst getBBox]
    set reach [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    set locked {}
    set free 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        set near [$other getBBox]
        if {[$near yMin] == [$box yMin] && [$near xMax] > [$box xMin] - $reach
            && [$near xMin] < [$box xMax] + $reach && [$other getPlacementStatus] eq "PLACED"} {
            incr free
            continue
        }
        if {[$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    # Room on each side: the gap to the nearest cell of the row.
    set gap_left  [expr {[$box xMin] - [eco_row_edge $block $box $reach left]}]
    set gap_right [expr {[eco_row_edge $block $box $reach right] - [$box xMax]}]
    set shift [expr {$gap_right >= $gap_left ? $step : -$step}]
    set before [snapshot]
    set from [$inst getLocation]
    global_route -start_incremental
    $inst setLocation [expr {[lindex $from 0] + $shift}] [lindex $from 1]
    set placed [catch {detailed_placement} message]
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
    if {$placed} {
        error "DRT-1231 on $name: legalization after the move failed: $message"
    }
    set rerouted [unroute_changed $before]
    global_route -end_incremental
    puts "DRT-1231 on $name: moved from $from to [$inst getLocation] (room\
        [expr {$gap_left / $step}] sites left, [expr {$gap_right / $step}] right),\
        $free cells of its row free to move, $rerouted nets to route again"
}

# The nearest edge of another cell in the row of box, within reach, on one side.
proc eco_row_edge {block box reach side} {
    set edge [expr {$side eq "left" ? [$box xMin] - $reach : [$box xMax] + $reach}]
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near yMin] != [$box yMin] || $near eq $box} {
            continue
        }
        if {$side eq "left" && [$near xMax] <= [$box xMin] && [$near xMax] > $edge} {
            set edge [$near xMax]
        }
        if {$side eq "right" && [$near xMin] >= [$box xMax] && [$near xMin] < $edge} {
            set edge [$near xMin]
        }
    }
    return $edge
}

# A new session of the final route: the cells named are moved, then the
# route and the rest of the stage follow.
if {$eco_resume ne ""} {
    puts "Final route taken again from $eco_stage.preroute.odb, cells to move: $eco_resume"
    foreach name $eco_resume {
        eco_respace $name
    }
    source flow/eco_route.tcl
    exit
}

# A clock change is legalized, routed and extracted before the timing repair,
# which then sees its real delay.
proc route_clock_change {tag before masters movable} {
    global out eco_stage corners drt_threads signal_layers clock_layers drt_end_iter eco_spef
    place_changed $masters $movable
    puts "Nets to reroute for the clock change $tag: [unroute_changed $before]"
    global_route -end_incremental -congestion_report_file $out/reports/$eco_stage.${tag}_congestion.rpt
    set_thread_count $drt_threads
    set_routing_layers -signal $signal_layers -clock $clock_layers
    eco_detailed_route -droute_end_iter $drt_end_iter -output_drc $out/reports/$eco_stage.${tag}_drc.rpt -verbose 1
    puts "Router violations after the clock change $tag: [drt::detailed_route_num_drvs]"
    write_db $out/$eco_stage.$tag.odb
    set ::env(FLOW_EXTRACT_ODB)  $out/$eco_stage.$tag.odb
    set ::env(FLOW_EXTRACT_SPEF) $out/$eco_stage.$tag.spef
    exec openroad -no_init -exit flow/extract.tcl > $out/logs/${eco_stage}_${tag}_extract.log 2>@1
    set eco_spef $out/$eco_stage.$tag.spef
    foreach corner $corners {
        read_spef -corner $corner $eco_spef
    }
    reread_sdc
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# A split adds a load to its parent net and the router may take a longer way
# for a half, so a level may run further rounds on the routed and extracted
# result of the one before (flow/config/LEVEL_eco.tcl).
if {$eco_part eq "clock"} {
    file delete -force $out/$eco_stage.clock.odb $out/$eco_stage.clock.spef
}
if {$eco_part eq "repair"} {
    puts "Clock changes read from $eco_from"
} elseif {$eco_clock_routes} {
    for {set round 1} {$round <= $clock_split_rounds} {incr round} {
        set tag [expr {$round == 1 ? "split" : "split$round"}]
        set split_before  [snapshot]
        set split_masters [instance_masters]
        remove_fillers
        global_route -start_incremental
        set prefix [expr {$eco_stage eq "7_eco" ? $tag : "${eco_stage}_$tag"}]
        set split [split_slow_clock_nets $clock_split_slew_ps clkbuf_${prefix}_ clknet_${prefix}_]
        puts "Clock nets split: $split"
        if {!$split} {
            global_route -end_incremental
            break
        }
        route_clock_change $tag $split_before $split_masters $::clock_split_moved
    }

    # Port registers' clock arrivals toward their mean (flow/clock_balance.tcl),
    # where a level sets eco_port_clock_window.
    if {$eco_port_clock_window > 0} {
        source flow/clock_balance.tcl
        set balance_before  [snapshot]
        set balance_masters [instance_masters]
        remove_fillers
        global_route -start_incremental
        set prefix [expr {$eco_stage eq "7_eco" ? "balance" : "${eco_stage}_balance"}]
        set changed [balance_port_clocks $eco_port_clock_window $balance_step_ps $feed_step_ps \
            $balance_buffer clock_balance_ clock_${prefix}_]
        if {$changed} {
            route_clock_change balance $balance_before $balance_masters {}
        } else {
            global_route -end_incremental
        }
    }
} else {
    # One route for both clock changes: the port registers are balanced on
    # the extracted layout first, then the slow clock nets are split (on
    # timing that sees the balance's few new nets without wire), and both
    # are routed and extracted together ahead of the repair, which would
    # otherwise time the split nets without wire (hold read -69.6 ps after
    # an unrouted split, run 027).
    set clock_before  [snapshot]
    set clock_masters [instance_masters]
    remove_fillers
    global_route -start_incremental
    set changed 0
    # New cells take names of their own stage: the tree's own balance
    # buffers are clock_balance_N, and a name taken makes no cell.
    if {$eco_port_clock_window > 0} {
        source flow/clock_balance.tcl
        incr changed [balance_port_clocks $eco_port_clock_window $balance_step_ps $feed_step_ps \
            $balance_buffer clock_balance_ clock_${eco_stage}_balance_ $eco_port_clock_add]
    }
    set ::clock_split_moved {}
    if {$clock_split_rounds > 0} {
        set split [split_slow_clock_nets $clock_split_slew_ps clkbuf_${eco_stage}_split_ clknet_${eco_stage}_split_]
        puts "Clock nets split: $split"
        incr changed $split
    }
    if {[llength $eco_gate_push] || $eco_branch_leaf_ps > 0} {
        source flow/clock_eco.tcl
    }
    if {[llength $eco_gate_push]} {
        set pushed [hoist_gate_balance {*}$eco_gate_push $balance_buffer \
            clock_${eco_stage}_gate_ clknet_${eco_stage}_gate_]
        puts "Clock gates clocked later: $pushed"
        incr changed $pushed
    }
    if {$eco_branch_leaf_ps > 0} {
        set leaves [leaf_branch_registers $eco_branch_leaf_ps $balance_buffer \
            clkbuf_${eco_stage}_leaf_ clknet_${eco_stage}_leaf_]
        puts "Clock nets with registers given a leaf: $leaves"
        incr changed $leaves
    }
    if {$changed} {
        route_clock_change clock $clock_before $clock_masters $::clock_split_moved
    } else {
        global_route -end_incremental
    }
}

if {$eco_part eq "clock"} {
    if {![file exists $out/$eco_stage.clock.odb]} {
        write_db $out/$eco_stage.clock.odb
        file copy -force $eco_spef $out/$eco_stage.clock.spef
    }
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set masters [instance_masters]
set before  [snapshot]
global_route -start_incremental

if {[llength $eco_chain_removal]} {
    source flow/buffer_chains.tcl
    set chains [remove_buffer_chains {*}$eco_chain_removal]
    puts "Chain buffers removed: [llength $chains] $chains"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# At the top a BUFx2 from repair_design drove a lane output into its port
# buffer (231.6 ps, run 021), so its weakest buffers are kept out there.
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
if {[llength $partitions]} {
    set_dont_use $weak_buffers
}
if {$eco_slew_margin > 0} {
    repair_design -slew_margin $eco_slew_margin
} else {
    repair_design
}
if {[llength $partitions]} {
    unset_dont_use $weak_buffers
}
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 -skip_buffer_removal
# A net whose cell the repair has swapped loses its extracted parasitics, and
# with no estimate the repair times it without wire: on the transmit
# partition its own view read +0.1 ps where the extracted database then read
# -9.8 ps (run 025 trial). Nets that kept their pins get their extracted
# parasitics back, and the setup repair runs again on them.
# A net whose pins the repair changed would get its old network back and
# read slower than it is (a launch flop's output net that the repair had
# split kept its three loads' wire and hid a -5.0 ps hold miss at the fast
# corner, run 025), so only the nets the repair left alone are read again,
# and once more before the hold repair.
proc refresh_parasitics {before spef} {
    if {!$::eco_refresh_kept} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
        report_worst_slack -max -digits 1
        return
    }
    set names $::out/$::eco_stage.kept_nets.txt
    set file [open $names w]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} {
            puts $file $name
        }
    }
    close $file
    exec python3 scripts/spef_keep.py --spef $spef --nets $names \
        --out $::out/$::eco_stage.kept.spef >@stdout 2>@stderr
    foreach corner $::corners {
        read_spef -corner $corner $::out/$::eco_stage.kept.spef
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
for {set refresh 0} {$refresh < $eco_spef_refresh} {incr refresh} {
    refresh_parasitics $before $eco_spef
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 -skip_buffer_removal
}
if {$eco_spef_refresh > 0 && $eco_refresh_kept} {
    refresh_parasitics $before $eco_spef
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 10 -skip_buffer_removal
puts "Hold trim removed [trim_hold_buffers $hold_trim_margin $hold_trim_step] buffers"

place_changed $masters
set rerouted [unroute_changed $before]
puts "Nets to reroute: $rerouted"

# As in 5_1_grt.tcl, the top's rerouted nets are assigned to layers by their
# resistance. Without it the ECO put the lane outputs that it had rerouted on
# M2 and M3 and lost about 20 ps of their setup (run 022).
set route_options {}
if {[llength $partitions]} {
    lappend route_options -resistance_aware
}
global_route -end_incremental {*}$route_options -congestion_report_file $out/reports/$eco_stage.congestion.rpt

# Two earlier tries on the top (run 020) gave the router every net, with
# 197,151 and 373,286 violations early in its first pass. Their 6_final
# database had been written after extraction, which drops the router's
# patches. From a database written ahead of extraction the top's ECO routed
# clean in four passes (run 021).

# ------------------------------------------------------------------------------
# Route, filler and extraction
# ------------------------------------------------------------------------------

# The database ahead of the final route, from which a new session takes the
# route again on DRT-1231
write_db $out/$eco_stage.preroute.odb
source flow/eco_route.tcl
