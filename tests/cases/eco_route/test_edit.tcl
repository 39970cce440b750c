# Test edit for the metal-only routing

read_db $::env(EDIT_BASE)
set block [ord::get_db_block]
set decap_master DECAPx10_ASAP7_75t_R
set window_x 4000
set window_y 2000

# Find the first scan flop whose D net has two pins and four large decaps nearby
set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $decap_master} {
    lappend decaps $inst
  }
}
set flop NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set near {}
  foreach decap $decaps {
    lassign [$decap getLocation] decap_x decap_y
    set distance [expr {abs($decap_x - $x) + abs($decap_y - $y)}]
    if {abs($decap_x - $x) < $window_x && abs($decap_y - $y) < $window_y} {
      lappend near [list $distance $decap]
    }
  }
  if {[llength $near] >= 4} {
    set flop $inst
    set sites [lmap pair [lrange [lsort -integer -index 0 $near] 0 3] {lindex $pair 1}]
    break
  }
}
if {$flop eq "NULL"} {
  error "edit: no flop with four decaps nearby"
}
set moved_net [[$flop findITerm D] getNet]
puts "edit: flop [$flop getName], D net [$moved_net getName]"

# Take three signal nets driven by the cells nearest the flop
lassign [$flop getLocation] x y
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || $inst eq $flop} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - $x) > $window_x || abs($inst_y - $y) > $window_y} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $moved_net && [$net getSigType] eq "SIGNAL" &&
        [$net getWire] ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] >= 2} {
      lappend drivers [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $net]
    }
  }
}
set existing {}
foreach pair [lsort -integer -index 0 $drivers] {
  set net [lindex $pair 1]
  if {$net ni $existing} {
    lappend existing $net
  }
}
if {[llength $existing] < 3} {
  error "edit: fewer than three driven nets near the flop"
}
lassign $existing first_net second_net third_net

# Put the new cells where the decaps stood
set new_cells {test_nand_a NAND2x1_ASAP7_75t_R test_nor NOR2x1_ASAP7_75t_R test_buffer BUFx2_ASAP7_75t_R
  test_nand_b NAND2x1_ASAP7_75t_R}
foreach {name master} $new_cells decap $sites {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [$decap getOrient]
  $inst setLocation {*}[$decap getLocation]
  $inst setPlacementStatus PLACED
  puts "edit: $name $master in place of [$decap getName] at [$decap getLocation]"
  odb::dbInst_destroy $decap
  set cell($name) $inst
}
global_connect

# Wire the new cells
proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
}
set changes {}
foreach {net inst pin} [list $first_net test_nand_a A $second_net test_nand_a B $third_net test_nand_b A \
    $first_net test_nand_b B] {
  attach $cell($inst) $pin $net
  lappend changes "branch [$net getName] $inst $pin"
}
foreach {name driver sink pin} {test_nand_out test_nand_a test_nor A test_nor_out test_nor test_buffer A} {
  set net [odb::dbNet_create $block $name]
  attach $cell($driver) Y $net
  attach $cell($sink) $pin $net
  lappend changes "route $name"
}

# Move the flop's D pin onto the buffer, and give its old net the free NOR input
set net [odb::dbNet_create $block test_buffer_out]
attach $cell(test_buffer) Y $net
[$flop findITerm D] disconnect
attach $flop D $net
lappend changes "route test_buffer_out"
attach $cell(test_nor) B $moved_net
odb::dbWire_destroy [$moved_net getWire]
lappend changes "route [$moved_net getName]"

# Write the edited DEF and its change list
write_def $::env(EDIT_DEF)
set file [open $::env(EDIT_CHANGES) w]
puts $file [join $changes \n]
close $file
puts "edit: [llength $changes] changes in $::env(EDIT_CHANGES)"
