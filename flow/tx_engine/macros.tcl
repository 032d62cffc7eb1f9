# ==============================================================================
# macros.tcl
# Transmit bank columns along the east edge
# ==============================================================================

# Two columns of banks, pins facing west to the lane logic. Each lane's four
# banks form two rows centred on the height of its output pins, which follow
# its lane channel at the top. The channel between the columns holds the pin
# logic of the eastern column.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 16} {
    error "expected 16 interleaver banks, found [llength $banks]"
}

set width  [expr {[[[$block findInst [lindex $banks 0]] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / double($dbu)}]
set east_x [on_site [expr {$core_x1 - $width - $site}]]
set west_x [on_site [expr {$east_x - $outline(macro_channel) - $width - $site}]]
# Rows start on the row grid, a row below the core edge and two rows apart,
# because place_macro moves a macro up onto the pin tracks.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set gap        [expr {2 * $row_height}]
set index 0
foreach name $banks {
    set lane   [expr {$index / 4}]
    set centre [expr {([lindex $outline(lane_pins) $lane 0] + [lindex $outline(lane_pins) $lane 1]) / 2.0}]
    set top    [expr {min($core_y1 - $row_height, max($core_y0 + 2 * $height + $gap, $centre + $height))}]
    set row    [expr {($index % 4) / 2}]
    set x      [expr {$index % 2 ? $east_x : $west_x}]
    set y      [expr {$top - ($row + 1) * $height - $row * $gap}]
    set y      [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr index
}
