# Bank macro turned a quarter

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Turn the lo half of bank 1 to R90 where it stands
set turned ""
foreach inst [$block getInsts] {
  if {[regexp {u_bank1\W+u_lo\W} [$inst getName]]} {
    set turned $inst
  }
}
if {$turned eq ""} {
  error "case: no lo macro of bank 1"
}
puts "case: [$turned getName] turned from [$turned getOrient] to R90"
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM

write_def $::env(BAD_DEF)
puts "case: wrote $::env(BAD_DEF)"
