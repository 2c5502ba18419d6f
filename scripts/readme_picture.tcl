# README layout picture

# read the routed top with the lane abstracts
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# draw signal wires and macros at a width that fits a page
save_image -width 1400 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_PNG)
