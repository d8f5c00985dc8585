# ---------------------------------------------------------------
# layout_image.tcl: picture of a routed layout from its DEF
# ---------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
# The DEF comes without its supply wires, so that signal wires, cells and
# macros show; without a window the display controls cannot hide them.
read_def $::env(IMAGE_DEF)

# Resolution in um a pixel
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
