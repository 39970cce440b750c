# Lane pin on the south edge

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the pin of lane3_data[5] to the middle of the south edge, keeping its layer and shape
set port [$block findBTerm {lane3_data[5]}]
if {$port eq "NULL"} {
  error "case: no port lane3_data[5]"
}
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$pin setPlacementStatus PLACED
puts "case: lane3_data\[5\] moved to [expr {double($x) / [$block getDbUnitsPerMicron]}] um on the south edge"

write_def $::env(BAD_DEF)
puts "case: wrote $::env(BAD_DEF)"
