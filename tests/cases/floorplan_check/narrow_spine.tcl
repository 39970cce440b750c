# Spine narrowed to 12.9 um

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Shift banks 2 and 3 west by 112 sites (6.048 um), closing the spine between banks 1 and 2
set shift [expr {round(6.048 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp {u_bank[23]\W+u_(lo|hi)\W} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
if {$moved != 4} {
  error "case: $moved macros of banks 2 and 3, not 4"
}
puts "case: banks 2 and 3 moved 6.048 um west"

write_def $::env(BAD_DEF)
puts "case: wrote $::env(BAD_DEF)"
