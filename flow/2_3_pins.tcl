# ==============================================================================
# 2_3_pins.tcl
# Pin placement by side
# ==============================================================================

set input  $::env(FLOW_OUT)/2_2_macros.odb
set timing 0
source flow/load.tcl
source $out/outline.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------

source flow/$level/pins.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) \
    -min_distance 2 -min_distance_in_tracks

write_db $out/2_3_pins.odb
set stage 2_3_pins
source flow/report.tcl
