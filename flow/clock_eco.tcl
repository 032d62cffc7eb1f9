# ==============================================================================
# clock_eco.tcl
# Clock gates clocked later, and registers taken off branch nets, on the
# routed and extracted layout
# ==============================================================================

# Clock gates with a late enable
# A clock gate's tree is balanced when the tree is built: the delay of its
# gated subtree is taken off ahead of the gate, so a gate with a deep subtree
# is clocked early, and its enable must arrive that much earlier. On the
# top's 8_vt (run 027) u_control.u_egress.u_selected_gate was clocked at
# 468 ps at the slow corner, 215 ps ahead of the budgets' reference, and
# egr_tready reached its enable 12.4 ps late, while its hold check had
# 132.5 ps to spare; each of the 16 paths below the gate carries one balance
# buffer. Where every path below a late-enabled gate carries a single-load
# balance buffer, those buffers come out and one goes ahead of the gate: the
# gated registers keep about their arrival, and the gate is clocked one
# buffer's delay later. The gate also takes its SL variant, whose enable
# setup time is about 7 ps shorter at the slow corner.
#   max_slack_ps  gates whose enable's setup slack lies below this
#   min_hold_ps   hold slack that the enable keeps
#   step_ps       delay counted for each level moved
#   max_levels    levels moved at most per gate
# Returns the number of gates changed.

# The balance buffers that cut every path below a net, or "" if a path has none
proc balance_cut {net balance_master} {
    set cut {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            return ""
        }
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net eq "NULL"} {
            return ""
        }
        set loads 0
        foreach load [$out_net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$master eq $balance_master && $loads == 1} {
            lappend cut $inst
            continue
        }
        set below [balance_cut $out_net $balance_master]
        if {$below eq ""} {
            return ""
        }
        lappend cut {*}$below
    }
    return $cut
}

proc hoist_gate_balance {max_slack_ps min_hold_ps step_ps max_levels balance_master buffer_prefix net_prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set changed 0
    set made 0
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach inst $gates {
        set name [$inst getName]
        set enable [sta::find_pin "$name/ENA"]
        if {$enable eq "NULL" || $enable eq ""} {
            continue
        }
        set setup [get_property $enable slack_max]
        if {$setup >= $max_slack_ps} {
            continue
        }
        set hold [get_property $enable slack_min]
        set levels [expr {min($max_levels, int(floor(($hold - $min_hold_ps) / double($step_ps))))}]
        set moved 0
        for {set level 0} {$level < $levels} {incr level} {
            set cut [balance_cut [[$inst findITerm GCLK] getNet] $balance_master]
            if {$cut eq ""} {
                break
            }
            foreach buffer $cut {
                set in_net  [[$buffer findITerm A] getNet]
                set out_net [[$buffer findITerm Y] getNet]
                set loads {}
                foreach load [$out_net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads $load
                    }
                }
                [$buffer findITerm A] disconnect
                [$buffer findITerm Y] disconnect
                foreach load $loads {
                    $load disconnect
                    $load connect $in_net
                }
                odb::dbNet_destroy $out_net
                odb::dbInst_destroy $buffer
            }
            set clock_net [[$inst findITerm CLK] getNet]
            set buffer [odb::dbInst_create $block [$db findMaster $balance_master] "$buffer_prefix$made"]
            set net [odb::dbNet_create $block "$net_prefix$made"]
            if {$buffer eq "NULL" || $net eq "NULL"} {
                error "no cell or net made for $buffer_prefix$made"
            }
            incr made
            $net setSigType CLOCK
            [$inst findITerm CLK] disconnect
            [$buffer findITerm A] connect $clock_net
            [$buffer findITerm Y] connect $net
            [$inst findITerm CLK] connect $net
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr moved [llength $cut]
        }
        set variant [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
        if {$moved && $variant ne [[$inst getMaster] getName]} {
            $inst swapMaster [$db findMaster $variant]
        }
        puts [format "Clock gate %s: enable setup %.1f ps, hold %.1f ps, %d balance buffers below it replaced by %d ahead of it, cell %s" \
            $name $setup $hold $moved [expr {$moved ? $level : 0}] [[$inst getMaster] getName]]
        if {$moved} {
            incr changed
        }
    }
    return $changed
}

# Registers on branch nets
# The global router keeps a clock net on the clock layers (M4 to M7 at the
# top) only where it clocks no register itself. clknet_4_6_0_clk_regs fed
# ten clock buffers over 260 um and one register,
# u_control.u_registers.rescan_distance[2], so it was routed as a leaf, on M2
# (77.5 um) and M3 (181.5 um), and that register's clock pin read 64.4 ps
# of slew at the typical corner against 60 (run 027). A register on such a
# net whose clock pin is slower than limit_ps at the slow corner gets a
# buffer of its own beside it, which leaves the net to the clock layers.
# Returns the number of nets changed.
proc leaf_branch_registers {limit_ps master buffer_prefix net_prefix} {
    set block [ord::get_db_block]
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] 1
        }
    }
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set clock_loads 0
        set slow {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [sta::find_pin "[$inst getName]/CLK"]
                if {[get_property $pin slew_max] > $limit_ps} {
                    lappend slow $iterm
                }
            } elseif {[regexp {^(BUF|ICG|CKINV|INV)} [[$inst getMaster] getName]]} {
                incr clock_loads
            }
        }
        if {$driver eq "" || !$clock_loads || ![llength $slow]} {
            continue
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "$buffer_prefix$changed"]
        if {$buffer eq "NULL"} {
            error "no cell made for $buffer_prefix$changed"
        }
        set leaf [odb::dbNet_create $block "$net_prefix$changed"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        set sum_x 0
        set sum_y 0
        foreach iterm $slow {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            $iterm disconnect
            $iterm connect $leaf
            puts "Register [[$iterm getInst] getName] taken off [$net getName] onto $buffer_prefix$changed"
        }
        set count [llength $slow]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        incr changed
    }
    return $changed
}
