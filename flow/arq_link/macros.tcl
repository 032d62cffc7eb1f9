# ==============================================================================
# macros.tcl
# Partitions and host band SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

foreach placement [concat $outline(decoders) [list $outline(tx)]] {
    set name   [dict get $placement name]
    set origin [dict get $placement origin]
    place_macro -macro_name $name -location $origin -orientation [dict get $placement orient]
}

# ------------------------------------------------------------------------------
# Host band SRAMs
# ------------------------------------------------------------------------------

# Both sit on the south core edge under u_tx with their pins facing west, and
# every SRAM keeps tapped rows of at least 14 um on each side.
set band_x0 [lindex $outline(band) 0]
set x [on_site [expr {$band_x0 + $sram_side_rows + $macro_halo}]]
foreach master {fakeram7_128x64 fakeram7_256x32} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master, found [llength $found]"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
    set x [on_site [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $macro_halo + $sram_side_rows}]]
}
