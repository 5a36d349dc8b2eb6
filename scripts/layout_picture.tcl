# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die at 8 pixels a micron without the supply nets
save_image -resolution 0.125 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
