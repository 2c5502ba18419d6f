# Layout picture

source flow/lib/platform.tcl
read_platform_lefs
read_def $::env(PICTURE_DEF)

# Draw cells and macros with their pins, without the power grid.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
