# ==============================================================================
# macros.tcl
# Lane decoder macro row along the south edge
# ==============================================================================

# Data flows west to east. The flag bank and the four deinterleaver banks sit
# next to the receive registers, the in-flight buffer next to the outputs.
# Each macro has its pin channel of logic on its west side.
set flags    {}
set banks    {}
set inflight {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x34"} {
        lappend flags $inst
    } elseif {$master eq "fakeram_256x64" && [string match $inflight_pattern [$inst getName]]} {
        lappend inflight $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend banks $inst
    }
}
if {[llength $flags] != 1 || [llength $banks] != 4 || [llength $inflight] != 1} {
    error "expected 1 flag bank, 4 deinterleaver banks and 1 in-flight buffer, found\
        [llength $flags], [llength $banks] and [llength $inflight]"
}

set x $core_x0
foreach inst [concat $flags $banks $inflight] {
    set x [on_site [expr {$x + $outline(pin_channel)}]]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}
