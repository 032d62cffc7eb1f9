# ==============================================================================
# 3_3_dplace.tcl
# Detailed placement
# ==============================================================================

set input  $::env(FLOW_OUT)/3_2_resize.odb
set timing 1
source flow/load.tcl

# Repeaters that the top places along a wire over a partition must move up
# to half a decoder's height (60 um), beyond the default of 100 rows.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {110 110}
optimize_mirroring
check_placement -verbose

write_db $out/3_place.odb
set stage 3_place
source flow/report.tcl
