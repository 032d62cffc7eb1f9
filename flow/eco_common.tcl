# ==============================================================================
# eco_common.tcl
# Shared steps of the routed-stage ECOs
# ==============================================================================

# The top is timed on the partitions' hand-off views, as in sign-off. Sourced
# ahead of flow/load.tcl.
proc eco_partition_views {partitions} {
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
}

# Cells keep their place through a threshold voltage swap, since the kit's
# variants of a cell have the same size and pins.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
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

proc eco_snapshot {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set shapes [$net getName] [net_shape $net]
        }
    }
    return $shapes
}

proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new cells may move.
proc eco_place_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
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
proc eco_unroute_changed {before} {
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
