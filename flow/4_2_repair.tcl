# ==============================================================================
# 4_2_repair.tcl
# Setup and hold repair on the clock tree
# ==============================================================================

set input   $::env(FLOW_OUT)/4_1_cts.odb
set timing  1
set closure 1
set ::clock_tree_built 1
source flow/load.tcl
source flow/hold_trim.tcl

estimate_parasitics -placement
source flow/budgets.tcl
sdc_on_parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The top keeps the repeaters that its placement stage put on the long
# wires across the die (see 5_1_grt.tcl).
set keep_buffers [expr {[llength $partitions] ? {-skip_buffer_removal} : {}}]
repair_timing -setup -setup_margin 0 -max_passes 10 {*}$keep_buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Hold buffers on port paths took up to 150 ps of setup at the slow corner,
# so setup is repaired once more without removing them, and then the hold
# buffers that a setup-violating path can spare are taken out.
repair_timing -setup -setup_margin 0 -max_passes 10 -skip_buffer_removal
estimate_parasitics -placement
puts "Hold trim removed [trim_hold_buffers $hold_trim_margin $hold_trim_step] buffers"

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/4_2_repair.odb
set stage 4_2_repair
source flow/report.tcl
