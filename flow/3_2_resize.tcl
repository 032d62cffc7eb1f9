# ==============================================================================
# 3_2_resize.tcl
# Port buffers and electrical repair
# ==============================================================================

set input  $::env(FLOW_OUT)/3_1_gplace.odb
set timing 1
source flow/load.tcl

estimate_parasitics -placement

buffer_ports -buffer_cell [lindex $buffer 0]
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

write_db $out/3_2_resize.odb
set stage 3_2_resize
source flow/report.tcl
