# Register clock pin power

set run $::env(POWER_RUN)
set table_path $::env(POWER_CLOCK_PINS)

# read the kit's libraries, or the sign-off run's corrected copy of one
foreach lib $::env(CHECK_LIBS_TT) {
  set copy [file join $run liberty [string trimleft $lib /]]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}

# read the run's layout, parasitics, port loads and activity
foreach needed [list layout/final.odb parasitics/TT.spef power/ports.sdc activity/activity.tcl power/instances.tsv] {
  if {![file exists [file join $run $needed]]} {
    puts "register_clock_power: FAIL, $run has no $needed"
    exit 1
  }
}
read_db [file join $run layout/final.odb]
set spef [file join $run parasitics/TT.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run power/ports.sdc]
# The activity file keeps its figures in the namespace ::so.
namespace eval ::so {}
source [file join $run activity/activity.tcl]

# list the flip-flops
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
    lappend registers $inst
  }
}
puts "register_clock_power: [llength $registers] flip-flops"
if {[llength $registers] == 0} {
  puts "register_clock_power: FAIL, no flip-flop found"
  exit 1
}

# take each register's power with the run's activity
puts "register_clock_power: power with the run's activity"
# Take every instance in the run's order, because the power of a register behind a clock
# gate read differently when the registers were taken alone.
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
    set full($inst) $power
  }
}

# Hold every data, scan and output pin still, keeping its duty, so that only the clock pin
# switches. What the register then draws is its clock pin's internal power. Every activity is
# read before the first is set, because each setting makes the next reading propagate anew.
set still {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ni {CLK GCLK}} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "register_clock_power: [expr {[llength $still] / 2}] data, scan and output pins set idle"

# write full and clock-only power
set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
set changed 0
set full_sum 0.0
set clock_sum 0.0
foreach inst $registers {
  set clock [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  lassign $full($inst) internal switching leakage total
  if {$clock != $internal} {
    incr changed
  }
  set full_sum [expr {$full_sum + $total}]
  set clock_sum [expr {$clock_sum + $clock}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    $internal $switching $leakage $clock] \t]
}
close $table
if {$changed == 0} {
  puts "register_clock_power: FAIL, idle data changed no register's power"
  exit 1
}
puts [format "register_clock_power: registers %.3f mW, clock pins with idle data %.3f mW" \
  [expr {$full_sum * 1e3}] [expr {$clock_sum * 1e3}]]
puts "register_clock_power: PASS, $table_path"
