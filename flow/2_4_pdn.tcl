# ==============================================================================
# 2_4_pdn.tcl
# Power grid
# ==============================================================================

set input  $::env(FLOW_OUT)/2_3_pins.odb
set timing 0
source flow/load.tcl

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# Partitions end on M6, which carries their supply pins. The top adds M7 and
# the M8 and M9 mesh fed from the bumps, 50 um apart for each rail on M9.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 to M7 and from M8 to M9 are spread to the deck's cut spacing.
# M8 and M9 may be at most 2 um wide. With one 1.6 um strap per rail every
# 25 um on M8 and every 50 um on M9 the top dropped 4.76% (run 021), most of
# it along M8 towards the M9 straps, so M8 has a strap per rail every 6.25 um
# and each bump column on M9 three straps, all under the bump's pad.
if {$supply_pin_layer eq "M9"} {

    # The drop analysis feeds a partition at the middle of each M6 supply pin,
    # so one M7 pair of VSS and VDD is set to straddle the decoders' centre
    # line. With the nearest pair 5 um away, the 0.288 um pins carried that
    # current to it and made more than half of the decoders' drop (run 022).
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set decoder_centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lane_decoder"} {
            set box [$inst getBBox]
            lappend decoder_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set decoder_centres [lsort -unique $decoder_centres]
    if {[llength $decoder_centres] != 1} {
        error "decoders are not in one column: centres $decoder_centres"
    }
    set m7_offset [expr {fmod([lindex $decoder_centres 0] - $core_x0 - 0.544, 10.8)}]

    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset
    add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.325 -pitch 6.25 -offset 5.0
    foreach offset {1.0 5.0 9.0} {
        add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 23.2 -pitch 50.0 -offset $offset
    }
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# SRAM supply pins run on M4 and are joined from the M5 straps above them.
set sram_cells {}
set partition_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend sram_cells $master
    } elseif {[[$inst getMaster] isBlock]} {
        lappend partition_cells $master
    }
}
if {[llength $sram_cells]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_cells] \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
}
if {[llength $partition_cells]} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells [lsort -unique $partition_cells] \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# Every supply pin on its net and every net's shapes joined
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $out/reports/2_4_pdn.$net.rpt]} {
        error "power grid of $net is not connected, see reports/2_4_pdn.$net.rpt"
    }
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}

write_db $out/2_4_pdn.odb
set stage 2_4_pdn
source flow/report.tcl
