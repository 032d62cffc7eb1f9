# ==============================================================================
# flat_timing.tcl
# Flat timing across the hierarchy, one corner and mode
# ==============================================================================

# Run as: FLAT_LEVEL=arq_link FLAT_CORNER=slow FLAT_MODE=func FLAT_DIR=DIR FLAT_OUT=DIR
#         sta -no_init -exit scripts/flat_timing.tcl

source flow/libraries.tcl

set level  $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set dir    $::env(FLAT_DIR)
set out    $::env(FLAT_OUT)
file mkdir $out
source flow/config/$level.tcl

# The kit's SIMPLE Liberty times one output port from another (STA-1212).
suppress_msg 1212

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------

foreach lib [concat $libs($corner) $sram_libs] {
    read_liberty $lib
}
# A partition alone is read from its database where FLAT_DB names one (in
# openroad), so that the SDC's mean clock arrival leaves out the SRAM macros
# as sign-off's does. From the netlist alone (in sta) every register clock
# pin counts, the macros' too, which put the decoder's budget reference
# 0.7 ps later at the fast corner than sign-off's (run 031).
if {[info exists ::env(FLAT_DB)] && ![llength $partitions]} {
    read_db $::env(FLAT_DB)
} else {
    foreach partition $partitions {
        read_verilog $dir/$partition.v
    }
    read_verilog $dir/$level.v
    link_design $level
}

set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $partitions} {
        lappend instances [get_full_name $cell] [get_property $cell ref_name]
    }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each copy of a partition reads the same SPEF under its own instance path.
# A sign-off run gives one SPEF a corner, an estimate one for all.
proc parasitics {dir name corner} {
    foreach file [list $dir/$name.$corner.spef $dir/$name.spef] {
        if {[file exists $file]} {
            return $file
        }
    }
    return ""
}

set annotated {}
foreach {instance partition} $instances {
    set file [parasitics $dir $partition $corner]
    if {$file ne ""} {
        read_spef -path $instance $file
        lappend annotated $instance
    }
}
set file [parasitics $dir $level $corner]
if {$file ne ""} {
    read_spef $file
    lappend annotated $level
}

# Nets across partition pins come last, from scripts/spef_stitch.py, and
# replace what either level gave them.
set file [parasitics $dir $level.boundary $corner]
if {$file ne ""} {
    read_spef $file
    lappend annotated boundary
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's SDC is applied to the flat design as it stands. Its port delays
# then count from the mean arrival over every register, the partitions'
# included, where the top alone counts only its own.
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set digits 1
report_checks -path_delay max -group_path_count 5 -digits $digits > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits $digits > $out/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

proc worst {side} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack > 1e29} {
        return none
    }
    return [format %.1f [sta::time_sta_ui $slack]]
}

proc violators {side} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        incr count
    }
    return $count
}

set summary [open $out/summary.txt w]
puts $summary "level         $level"
puts $summary "corner        $corner"
puts $summary "mode          $mode"
puts $summary "partitions    [dict keys $instances]"
puts $summary "annotated     $annotated"
puts $summary "clock         [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]"
puts $summary "setup_wns_ps  [worst max]"
puts $summary "setup_tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "setup_failing [violators max]"
puts $summary "hold_wns_ps   [worst min]"
puts $summary "hold_tns_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "hold_failing  [violators min]"
close $summary

# ------------------------------------------------------------------------------
# Slack through each port group of each partition
# ------------------------------------------------------------------------------

# At the top the groups are the hierarchical pins of every partition copy,
# and in a partition alone its ports.
set groups {rx_* seg_* vrd_* cfg_* tx* scan_in* scan_out* scan_en rst_n}
set places $instances
if {![llength $places]} {
    set places [list "" $level]
}

proc group_slack {pins side} {
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set table [open $out/ports.csv w]
puts $table "instance,partition,group,direction,setup_ps,hold_ps,ports"
foreach {instance partition} $places {
    foreach group $groups {
        foreach direction {input output} {
            if {$instance eq ""} {
                set pins [get_ports -quiet -filter "direction == $direction" $group]
            } else {
                set pins [get_pins -quiet -filter "direction == $direction" $instance/$group]
            }
            if {![llength $pins]} {
                continue
            }
            set names {}
            foreach pin $pins {
                lappend names [lindex [split [get_full_name $pin] /] end]
            }
            set name [expr {$instance eq "" ? $level : $instance}]
            puts $table "$name,$partition,$group,$direction,[group_slack $pins max],[group_slack $pins min],[join [lsort -dictionary $names] { }]"
        }
    }
}
close $table
puts "flat timing $level $mode $corner: setup [worst max] ps, hold [worst min] ps"
