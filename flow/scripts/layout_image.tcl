# ---------------------------------------------------------------
# layout_image.tcl: picture of a routed layout from its DEF
# ---------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hidden display controls
# save_image takes them as options, because set_display_controls works
# only with a window.
set options {}
foreach control $::env(IMAGE_HIDE) {
  lappend options -display_option [list $control false]
}

# Resolution in um a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
