# ============================================================================
# picture.tcl : small layout picture of a placed database
# ============================================================================
# Run headless (QT_QPA_PLATFORM=offscreen) with PICTURE_ODB, PICTURE_PNG and
# PICTURE_RESOLUTION in um a pixel.

read_db $::env(PICTURE_ODB)
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
