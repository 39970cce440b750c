# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, blockages and pins, without the supply wires
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE)"
