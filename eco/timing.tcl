# STATUS parked flag paths of the ECO layout

source [file join [file dirname [info script]] .. checks timing_load.tcl]
set corner $::env(CHECK_CORNER)
set report $::env(ECO_TIMING_REPORT)

# Time the new paths: the parked flags through their inverters, and the address
# decode through the select buffer, into the read data registers
set failed 0
set file [open $report w]
foreach {name nets} {parked eco_parked_* decode eco_status_drive} {
  set through [get_nets $nets]
  if {[llength $through] == 0} {
    puts "eco_timing: FAIL, no net $nets in $::env(CHECK_DEF)"
    exit 1
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco_timing: FAIL, no $check path through $nets at $corner"
      exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![is_time $slack]} {
      puts "eco_timing: FAIL, the $check slack through $nets at $corner is not a time ($slack)"
      exit 1
    }
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts $file "== $name $check at $corner"
    with_output_to_variable text [list report_checks -through $through -path_delay $delay -fields {slew cap}]
    if {![regexp {slack} $text]} {
      puts "eco_timing: FAIL, no path report through $nets at $corner"
      exit 1
    }
    puts $file $text
    puts "eco_timing: $corner $name $check [format %+.1f $slack] ps, $start to $end"
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $file
if {$failed} {
  puts "eco_timing: FAIL at $corner, a new path misses"
  exit 1
}
puts "eco_timing: $corner PASS, paths in $report"
