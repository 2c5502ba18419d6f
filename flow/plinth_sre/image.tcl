# Top picture

# Read the layout
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Draw cells and macros without the supply wires
save_image -width 6000 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  [file rootname $::env(TOP_DEF)].png
