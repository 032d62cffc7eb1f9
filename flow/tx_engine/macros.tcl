# ==============================================================================
# macros.tcl
# Transmit bank columns along the east edge
# ==============================================================================

# Two columns of eight banks, pins facing west to the lane logic. Lane 0 takes
# the two northern rows, as its channel is the northern one at the top. The
# channel between the columns holds the pin logic of the eastern column.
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
set index 0
foreach name $banks {
    set row [expr {$index / 2}]
    set x   [expr {$index % 2 ? $east_x : $west_x}]
    set y   [expr {$core_y1 - ($row + 1) * $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr index
}
