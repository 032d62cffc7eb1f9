# ==============================================================================
# 3_2_resize.tcl
# Port buffers, electrical and setup repair
# ==============================================================================

set input  $::env(FLOW_OUT)/3_1_gplace.odb
set timing 1
source flow/load.tcl

estimate_parasitics -placement

buffer_ports -buffer_cell [lindex $buffer 0]

# At the top, nets that cross it (rst_n to every partition) get a repeater
# every 100 um, as the kit's wire RC makes 500 um of wire cost 700 ps.
if {[llength $partitions]} {
    repair_design -max_wire_length 100
} else {
    repair_design
}
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# The top's setup repair keeps the repeaters on its long wires. Removed, they
# left 229 um of a lane output on one buffer (-97.3 ps after routing, run 021).
estimate_parasitics -placement
set keep_buffers [expr {[llength $partitions] ? {-skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin 0 -max_passes 10 {*}$keep_buffers

write_db $out/3_2_resize.odb
set stage 3_2_resize
source flow/report.tcl
