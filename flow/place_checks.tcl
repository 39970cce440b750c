# Placement checks

set faults 0
set examined 0

# Every endpoint is timed, but the ports that carry a clock of their own
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listing [expr {$listing && [string trim $line] ne ""}]
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }

  # Skip inputs that reach nothing, such as the low AXI4-Lite address bits
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
      ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    continue
  }
  incr examined
  set target [expr {$port ne "" ? $port : [get_pins $name]}]
  if {[llength [find_timing_paths -to $target -path_delay max]] == 0} {
    puts "check: $name is not timed"
    incr faults
  }
}

puts "check: $examined endpoints without a clock check looked at for path delays"

# Every macro is placed and fixed inside the core, on the rows and sites, and apart from the others
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    puts "check: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name leaves the core"
    incr faults
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    puts "check: macro $name is off the placement grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macro $name overlaps [$other getName]"
      incr faults
    }
  }
}

# Every supply pin is on a net, and each supply net is one whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "check: $open_supplies supply pins on no net"
  incr faults
}
# Before legalization the cells sit off the rails, so only the grid itself is checked then
set grid_options [expr {[info exists cells_legalized] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    puts "check: $net grid is not connected: $message"
    incr faults
  }
}

if {$faults > 0} {
  error "check: $faults faults in the placed design"
}
puts "check: constraints, macros and supplies are sound"
