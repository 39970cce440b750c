# Lane clock trim

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]

# Time on the extracted wires at the slow corner alone, which a forwarded clock needs
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]

# Center each lane's window by the thresholds of its forwarding inverter and last delay
# cell. Cells of one size share their layout across thresholds, so the routes stay.
set db [ord::get_db]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  set delay [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  set cells [list $inverter]
  if {[string match lane*_clk_delay* [$delay getName]]} {
    lappend cells $delay
  }
  foreach cell $cells {
    unset_dont_touch [get_cells [$cell getName]]
  }
  set choices [list {}]
  foreach cell $cells {
    set base [regsub {_ASAP7_75t_\w+$} [[$cell getMaster] getName] {}]
    set widened {}
    foreach choice $choices {
      foreach vt $lane_trim_vts {
        lappend widened [concat $choice [list ${base}_ASAP7_75t_$vt]]
      }
    }
    set choices $widened
  }
  lassign [lane_slacks $lane] setup hold
  set best [list [expr {abs($hold - $setup)}] [lmap cell $cells {[$cell getMaster] getName}]]
  foreach choice $choices {
    foreach cell $cells master_name $choice {
      $cell swapMaster [$db findMaster $master_name]
    }
    lassign [lane_slacks $lane] setup hold
    if {abs($hold - $setup) < [lindex $best 0]} {
      set best [list [expr {abs($hold - $setup)}] $choice]
    }
  }
  foreach cell $cells master_name [lindex $best 1] {
    $cell swapMaster [$db findMaster $master_name]
    set_dont_touch [get_cells [$cell getName]]
  }
  lassign [lane_slacks $lane] setup hold
  puts "lanes: lane $lane on [join [lindex $best 1] { and }], setup [format %.1f $setup] hold [format %.1f $hold] ps at the pins"
}

# Trim the setup ends that the extraction of the checks leaves under the margin at SS
# Each pass moves the data cells of every such end's worst path one threshold faster,
# RVT to LVT to SLVT, which keeps the cells' layout and so the routes. The lane outputs
# are left to the lane trim above.
if {$setup_trim_margin ne ""} {
  set faster {R L L SL}
  for {set pass 0} {$pass < $setup_trim_passes} {incr pass} {
    set swapped 0
    set ends 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_trim_margin -group_path_count 1000 -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
        continue
      }
      incr ends
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$cell eq "NULL" || [$cell isDoNotTouch]} {
          continue
        }
        set master_name [[$cell getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base vt]} {
          continue
        }
        set master [$db findMaster $base[dict get $faster $vt]]
        if {$master ne "NULL" && ![string match *DFF* $master_name] && ![string match *ICG* $master_name]} {
          $cell swapMaster $master
          incr swapped
        }
      }
    }
    puts "trim: setup pass $pass, $ends ends under [format %.1f $setup_trim_margin] ps, $swapped cells one threshold faster"
    if {$swapped == 0} {
      break
    }
  }
  report_worst_slack -max
  report_worst_slack -min
}

# Save the trimmed design
write_db $results/$design.odb
write_def $results/$design.def
puts "trim: wrote $results/$design.odb"
