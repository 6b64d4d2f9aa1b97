# Layout picture of a placed or routed DEF (OpenROAD, drawn offscreen)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires, supplies and tracks hide the rest at this scale, so the clock tree alone is drawn
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
