# ==============================================================================
# 2_2_macros.tcl
# Macro placement, keep-outs and tap cells
# ==============================================================================

set input  $::env(FLOW_OUT)/2_1_floorplan.odb
set timing 0
source flow/load.tcl
source $out/outline.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Macro edges and halos stay on the site grid, so the cut rows end on a site
# and their end caps remain in the rows.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc on_site {x} {
    global core_x0 site
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site - 1e-6) * $site}]
}

source flow/$level/macros.tcl

# Every macro inside the core, on the grid and clear of the others
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend placed_macros $inst
    }
}
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not placed inside the core"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Hold buffer keep-outs
# ------------------------------------------------------------------------------

# Every fakeram input needs about five hold buffers at its pins on the west
# edge, so the strip in front of the pins is held at half density.
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set strip [expr {round($hold_strip * $dbu)}]
    if {[$inst getOrient] in {R0 MX}} {
        set x0 [expr {[$box xMin] - round($macro_halo * $dbu) - $strip}]
        set x1 [expr {[$box xMin] - round($macro_halo * $dbu)}]
    } else {
        set x0 [expr {[$box xMax] + round($macro_halo * $dbu)}]
        set x1 [expr {[$box xMax] + round($macro_halo * $dbu) + $strip}]
    }
    set keep_out [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $keep_out setMaxDensity $hold_strip_density
}

# ------------------------------------------------------------------------------
# Tap cells
# ------------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Macro halos
# ------------------------------------------------------------------------------

# The placers know no halo, so each one is a hard blockage around its macro.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed_macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

write_db $out/2_2_macros.odb
set stage 2_2_macros
source flow/report.tcl
