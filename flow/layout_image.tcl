# ----------------------------------------------------------------------------
# layout_image.tcl
# Small picture of the placed or routed layout
# ----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Nets hidden, so cells, macros and the keep-out stay visible
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
