# ==============================================================================
# layout_picture.tcl    PNG picture of a database, supply nets hidden
# ==============================================================================

set database $::env(PICTURE_ODB)
set picture  $::env(PICTURE_PNG)
set width    [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]

read_db $database

# The M5 to M9 grid would hide the cells, so supply nets are left out.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
