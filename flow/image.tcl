# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, blockages and pins over the die, without the supply wires
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $dbu}]
}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "image: wrote $::env(IMAGE_FILE), [join $area { }] um"
