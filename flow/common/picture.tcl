# ============================================================================
# picture.tcl : small layout picture of a placed database
# ============================================================================
# Run headless (QT_QPA_PLATFORM=offscreen) with PICTURE_ODB, PICTURE_PNG and
# PICTURE_RESOLUTION in um a pixel.

read_db $::env(PICTURE_ODB)

# Standard cells are hidden by default in a headless session
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
