# ==============================================================================
# layout_image.tcl
# Small layout picture of a placed level
# ==============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit with env
# IMAGE_DB and IMAGE_PNG set.
read_db $::env(IMAGE_DB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 480 $::env(IMAGE_PNG)
