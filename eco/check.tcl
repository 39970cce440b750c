# ECO routing check

set results $::env(RESULTS)
file mkdir $results
set margin 2.0
source [file join [file dirname [info script]] shapes.tcl]

proc fail {message} {
  puts "check: FAIL, $message"
  exit 1
}

# Read the kit and the patched layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the changed nets
set names {}
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  if {[regexp {^(route|branch)\s+(\S+)} $line -> kind name] && $name ni $names} {
    lappend names $name
  }
}
close $file
if {$names eq ""} {
  fail "no changed nets in $::env(ECO_CHANGES)"
}

# Count opens of each changed net and find the area of their wiring
set opens 0
set area {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "net $name has no wiring in $::env(ECO_PATCHED)"
  }
  set net_opens [open_count $net]
  if {$net_opens > 0} {
    puts "check: net $name is open in $net_opens places"
    incr opens $net_opens
  }
  set box [[$net getWire] getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$area eq ""} {
    set area $corners
  } else {
    set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
      [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
  }
}
puts "check: [llength $names] changed nets, $opens opens"

# Check the rules around them, with every other wire in place
set grow [expr {round($margin * $dbu)}]
lassign $area x1 y1 x2 y2
set area [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
set report $results/check_drc.rpt
file delete $report
drt::check_drc -box $area -output_file $report
if {![file exists $report]} {
  fail "the rule check wrote no report"
}
set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "check: $violations violations in ([join [lmap value $area {expr {$value / double($dbu)}}] {, }]) um"

if {$violations > 0 || $opens > 0} {
  fail "$violations violations and $opens opens"
}
puts "check: PASS"
