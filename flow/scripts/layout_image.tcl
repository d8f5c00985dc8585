# ---------------------------------------------------------------
# layout_image.tcl: picture of a routed layout from its DEF
# ---------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires, cells and macros only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Resolution in um a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
