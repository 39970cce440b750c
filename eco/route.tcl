# Functional ECO routing

set results $::env(RESULTS)
file mkdir $results
set bottom_layer M2
set top_layer M4
if {[info exists ::env(ECO_TOP_LAYER)] && $::env(ECO_TOP_LAYER) ne ""} {
  set top_layer $::env(ECO_TOP_LAYER)
}
set branch_prefix eco_branch_
set session_start [clock milliseconds]

proc fail {message} {
  puts "scratch: FAIL, $message"
  exit 1
}

source [file join [file dirname [info script]] shapes.tcl]

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
}

# Read the kit and the edited layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
puts "scratch: read $::env(ECO_DEF) at [elapsed] s"

# Read the change list
set routes {}
set branches {}
set file [open $::env(ECO_CHANGES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^route\s+(\S+)\s*$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "line $number: no net $name"
    }
    if {[$net getWire] ne "NULL" || [$net getSWires] ne ""} {
      fail "line $number: net $name still has wiring"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      fail "line $number: net $name has fewer than two pins"
    }
    if {[dict exists $routes $name] || [dict exists $branches $name]} {
      fail "line $number: net $name is listed twice"
    }
    dict set routes $name $net
  } elseif {[regexp {^branch\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name inst_name pin]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "line $number: no net $name"
    }
    if {[$net getWire] eq "NULL"} {
      fail "line $number: net $name has no wiring to branch from"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      fail "line $number: no pin $inst_name/$pin"
    }
    if {[$iterm getNet] ne $net} {
      fail "line $number: $inst_name/$pin is not on net $name"
    }
    if {[dict exists $routes $name] || ([dict exists $branches $name] && $iterm in [dict get $branches $name])} {
      fail "line $number: $name is listed twice"
    }
    dict lappend branches $name $iterm
  } else {
    fail "line $number: cannot read '$line'"
  }
}
close $file
set branch_count [llength [concat {*}[dict values $branches]]]
puts "scratch: [dict size $routes] nets to route, $branch_count branches on [dict size $branches] nets"
if {[dict size $routes] + $branch_count == 0} {
  fail "the change list is empty"
}

# A pin can start a branch if the net's wiring meets it only with the bottom metal
# and cut of vias, which the branch's net takes over in this session
proc can_start {wiring pin_shapes} {
  foreach item $wiring {
    if {[lindex $item 0] eq "rect"} {
      if {[touches {*}[lrange $item 1 end] $pin_shapes]} {
        return 0
      }
      continue
    }
    lassign $item kind via x y
    foreach box [via_boxes $via $x $y] {
      if {[lindex $box 0] eq [$via getTopLayer] && [touches {*}$box $pin_shapes]} {
        return 0
      }
    }
  }
  return 1
}

# Give each branch a net of its own, from the nearest pin of the net that can start it
proc centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Leave out the start pins that an earlier session found shut in by the held wiring
set avoid {}
if {[info exists ::env(ECO_AVOID_PINS)]} {
  set avoid $::env(ECO_AVOID_PINS)
}
proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
set count 0
set start_pins {}
foreach {name sinks} $branches {
  set net [$block findNet $name]
  set wiring [wire_shapes [$net getWire]]
  set starts {}
  foreach term [concat [$net getBTerms] [$net getITerms]] {
    if {[term_name $term] in $avoid} {
      puts "scratch: [term_name $term] left out as a start, as an earlier session found it shut in"
      continue
    }
    if {$term ni $sinks && [can_start $wiring [term_shapes $term]]} {
      lappend starts $term
    }
  }
  if {$starts eq ""} {
    fail "net $name has no pin that a branch can start from"
  }
  set groups {}
  foreach sink $sinks {
    lassign [centre $sink] x y
    set best ""
    foreach term $starts {
      lassign [centre $term] start_x start_y
      set distance [expr {abs($start_x - $x) + abs($start_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $term
      }
    }
    dict lappend groups $nearest $sink
  }
  foreach {term group} $groups {
    set temporary_name $branch_prefix[incr count]
    if {[$block findNet $temporary_name] ne "NULL"} {
      fail "net $temporary_name exists already"
    }
    set temporary [odb::dbNet_create $block $temporary_name]
    dict lappend start_pins $name [list $temporary [term_shapes $term]]
    foreach member [concat [list $term] $group] {
      $member disconnect
      $member connect $temporary
    }
    puts "scratch: $temporary_name for $name from [term_name $term] to [lmap sink $group {$sink getName}]"
  }
}

# Hold every other net: its wires become special wires, which the router keeps
# as they are and spaces to as fixed shapes of another net
set held 0
set held_shapes 0
set split_vias 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routes $name] || [$net isSpecial] || [string match $branch_prefix* $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "net $name has no wiring and is not in the change list"
    }
    $net setSpecial
    continue
  }
  set starts {}
  if {[dict exists $start_pins $name]} {
    set starts [dict get $start_pins $name]
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach item [wire_shapes $wire] {
    incr held_shapes
    if {[lindex $item 0] eq "rect"} {
      odb::dbSBox_create $special_wire {*}[lrange $item 1 end] NONE
      continue
    }
    lassign $item kind via x y
    set boxes [via_boxes $via $x $y]
    set owner ""
    foreach start $starts {
      foreach box $boxes {
        if {[lindex $box 0] eq [$via getBottomLayer] && [touches {*}$box [lindex $start 1]]} {
          set owner [lindex $start 0]
        }
      }
    }
    if {$owner eq ""} {
      odb::dbSBox_create $special_wire $via $x $y NONE
      continue
    }

    # Split a via on a branch start pin, since the router counts it as a short with the
    # pin otherwise. Its bottom metal goes to the branch's net, which owns the pin here,
    # and the held net keeps the top metal. The cut becomes a blockage, which keeps other
    # cuts at their spacing and, unlike a cut of either net, asks for no enclosure.
    set start_wire [lindex [$owner getSWires] 0]
    if {$start_wire eq ""} {
      set start_wire [odb::dbSWire_create $owner ROUTED]
    }
    foreach box $boxes {
      set layer [lindex $box 0]
      if {$layer eq [$via getTopLayer]} {
        odb::dbSBox_create $special_wire {*}$box NONE
      } elseif {$layer eq [$via getBottomLayer]} {
        odb::dbSBox_create $start_wire {*}$box NONE
      } else {
        odb::dbObstruction_create $block {*}$box
      }
    }
    incr split_vias
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "scratch: held $held nets with $held_shapes shapes as special wires, $split_vias vias split at branch starts, at [elapsed] s"

# Note the held shapes, to show after routing that none moved
proc special_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set held_before [special_shapes $block]

# Route the changed nets on the lower layers alone
set_routing_layers -signal $bottom_layer-$top_layer
if {[catch {global_route -allow_congestion -verbose} message]} {
  fail "global route stopped: $message"
}
puts "scratch: global route done at [elapsed] s"
set drc_report $results/scratch_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1} message]} {
  fail "detailed route stopped: $message"
}
puts "scratch: detailed route done at [elapsed] s"

# Count the router's violations
if {![file exists $drc_report]} {
  fail "the router wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "scratch: $violations violations in $drc_report"

# Show that the held wiring is where it was
set held_after [special_shapes $block]
puts "scratch: [llength $held_before] special shapes before routing, [llength $held_after] after"
if {$held_after ne $held_before} {
  fail "the router changed held wiring"
}

# Count opens
set opens 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set net_opens [open_count $net]
    if {$net_opens > 0} {
      puts "scratch: net [$net getName] is open in $net_opens places"
      incr opens $net_opens
    }
  }
}
puts "scratch: $opens opens"
if {$violations > 0 || $opens > 0} {
  fail "$violations violations and $opens opens left by the router"
}

write_def $::env(ECO_SCRATCH)
puts "scratch: wrote $::env(ECO_SCRATCH), [elapsed] s in all"
