# ==============================================================================
# layout_image.tcl
# Small layout picture of a placed level
# ==============================================================================

# Run with QT_QPA_PLATFORM=offscreen and IMAGE_DB, IMAGE_PNG and IMAGE_WIDTH set.
read_db $::env(IMAGE_DB)

# Cells and macros only, because the power grid would hide the placement.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
