# ---------------------------------------------------------------------
# layout_picture.tcl
# Picture of a placed or routed level
# ---------------------------------------------------------------------

# Views
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Picture
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Macros" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_OUT)
