# Timing abstract against flat timing

set limit 2.0
set modes {func func_1000}
set corners {ss ff}
set strong_driver BUFx24_ASAP7_75t_R
set groups {
  host {host_*}
  axi {axi_*}
  lanes {lane*_data* lane*_ctrl*}
  pause {pause_*}
  scan {scan_in* scan_out*}
}

# Write the worst setup and hold slack of each port group
# A group is timed from its inputs and to its outputs apart, so that a worse output cannot hide
# an input arc of the model, and its overall figure is the worse of the two.
proc group_figures {groups} {
  set figures [dict create]
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [lsearch -all -inline -exact -not [lmap port $ports {
      expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
    set outputs [lsearch -all -inline -exact -not [lmap port $ports {
      expr {[get_property $port direction] eq "output" ? $port : ""}}] ""]
    dict set figures $group ports [llength $ports]
    dict set figures $group inputs [llength $inputs]
    dict set figures $group outputs [llength $outputs]
    foreach {check side} {setup max hold min} {
      set worst ""
      set where ""
      foreach {direction way members} [list inputs -from $inputs outputs -to $outputs] {
        set slack ""
        set path_name ""
        if {[llength $members] > 0} {
          set path [lindex [find_timing_paths $way $members -path_delay $side -group_path_count 1] 0]
          if {$path ne "" && [is_time [get_property $path slack]]} {
            set slack [get_property $path slack]
            set path_name "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
          }
        }
        dict set figures $group ${check}_$direction $slack
        dict set figures $group ${check}_${direction}_path $path_name
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set where $path_name
        }
      }
      dict set figures $group $check $worst
      dict set figures $group ${check}_path $where
    }
  }
  return $figures
}

# Time the groups again with the kit's strongest buffer on every group input, since an
# input's hold depends on the chip's driver
proc driver_figures {groups} {
  set figures [dict create constraints [group_figures $groups]]
  set inputs {}
  foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      }
    }
  }
  set_driving_cell -lib_cell $::strong_driver -pin Y $inputs
  dict set figures strong [group_figures $groups]
  return $figures
}

# Hand a session's figures to the comparison
proc write_result {figures} {
  set file [open $::env(CHECK_RESULT) w]
  puts $file $figures
  close $file
}

# Time the routed block flat
if {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) eq "flat"} {
  # Read the port budgets against the built tree, as the sign-off command does
  set ::clock_tree_built 1
  source [file join [file dirname [info script]] timing_load.tcl]

  # Write the constraints as this corner holds them, which the wrapper then takes
  write_sdc -digits 4 $::env(CHECK_HELD_SDC)

  # Read the clock arrival at each register that a port budget refers to
  set file [open $::env(CHECK_HELD_SDC)]
  set held [read $file]
  close $file
  set arrivals [dict create]
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $held] {
    if {[dict exists $arrivals $pin]} {
      continue
    }
    with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
    foreach line [split $report \n] {
      if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late] && [is_time $early] && [is_time $late]} {
        dict set arrivals $pin $clock [list $early $late]
      }
    }
    if {![dict exists $arrivals $pin]} {
      error "cannot read the clock arrival at $pin"
    }
  }
  # Read the leakage of the whole block, which needs no activity
  with_output_to_variable report {report_power -digits 6}
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]
      || ![string is double -strict $leakage]} {
    error "cannot read the leakage from report_power"
  }

  write_result [dict create figures [driver_figures $groups] arrivals $arrivals leakage $leakage]
  puts "abstract_timing: timed the block flat in $::env(CHECK_MODE) at $::env(CHECK_CORNER), [dict size $arrivals] reference registers"
  exit 0
}

# Time a wrapper that holds the block as one Liberty cell
if {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) eq "model"} {
  proc is_time {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
  }
  foreach path [concat $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_MODEL) $::env(CHECK_HELD_SDC) \
                  $::env(CHECK_FLAT_RESULT) $::env(CHECK_DRIVER_LIBS)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_lef $::env(CHECK_TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_MODEL)
  foreach lib $::env(CHECK_DRIVER_LIBS) {
    read_liberty $lib
  }
  set cell_name $::env(CHECK_CELL)
  set cells [get_lib_cells */$cell_name]
  if {[llength $cells] != 1} {
    error "expected one $cell_name cell in $::env(CHECK_MODEL), found [llength $cells]"
  }

  # Write the wrapper, one port for each of the cell's pins
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    set name [get_property $pin name]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
      dict set widths $base [expr {max($width, $index + 1)}]
    } elseif {[regexp {^\w+$} $name]} {
      set base $name
      dict set widths $base 0
    } else {
      continue
    }
    dict set directions $base [get_property $pin direction]
  }
  set wrapper [file rootname $::env(CHECK_RESULT)]_wrapper.v
  set file [open $wrapper w]
  puts $file "module txbuf_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  $cell_name u_txbuf ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design txbuf_wrapper

  # Turn the block's constraints into the wrapper's
  # A port budget counts from the clock at the register nearest the mean arrival, so the
  # wrapper moves it by that register's flat arrival. Lines that name pins or cells inside
  # the block are left out. The 5 % derates stay, as the chip sets them: the model holds
  # its setup and hold arcs derated but its output arcs and clock tree delays without.
  set file [open $::env(CHECK_FLAT_RESULT)]
  set arrivals [dict get [read $file] arrivals]
  close $file
  set file [open $::env(CHECK_HELD_SDC)]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set kept {}
  set left_out {}
  foreach line [split $text \n] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
           -> command value middle pin rest]} {
      if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $middle -> clock]} {
        error "cannot read the clock of: $line"
      }
      if {![dict exists $arrivals $pin $clock]} {
        error "no flat arrival of $clock at $pin"
      }
      lassign [dict get $arrivals $pin $clock] early late
      if {[regexp {\-max} $middle] == [regexp {\-min} $middle]} {
        error "a budget for both -min and -max: $line"
      }
      # The timer takes the late arrival for -max and the early one for -min, inputs and outputs alike
      set arrival [expr {[regexp {\-max} $middle] ? $late : $early}]
      if {$command eq "set_input_delay"} {
        set value [expr {$value + $arrival}]
      } else {
        set value [expr {$value - $arrival}]
      }
      lappend kept "$command $value $middle$rest"
    } elseif {[string match "*get_pins*" $line] || [string match "*get_lib_cells*" $line]} {
      lappend left_out $line
    } else {
      lappend kept $line
    }
  }
  set wrapper_sdc [file rootname $::env(CHECK_RESULT)]_wrapper.sdc
  set file [open $wrapper_sdc w]
  puts $file [join $kept \n]
  close $file
  read_sdc $wrapper_sdc
  set_propagated_clock [all_clocks]
  puts "abstract_timing: $::env(CHECK_MODE) wrapper constraints in $wrapper_sdc, [llength $left_out] lines left out"
  foreach line $left_out {
    puts "abstract_timing: $::env(CHECK_MODE) left out: [string range $line 0 160]"
  }

  # Count the model's arcs into the forwarded lane clocks
  set lane_clock_arcs 0
  foreach pin [get_pins u_txbuf/lane*_clk] {
    incr lane_clock_arcs [llength [get_timing_edges -to $pin]]
  }

  write_result [dict create figures [driver_figures $groups] lane_clock_arcs $lane_clock_arcs]
  puts "abstract_timing: timed the wrapper in $::env(CHECK_MODE) at $::env(CHECK_CORNER), $lane_clock_arcs arcs into the lane clock pins"
  exit 0
}

# Start the flat sessions, one a mode and corner, then the wrappers
foreach name {CHECK_BUILD CHECK_DEF CHECK_SPEF CHECK_LEF CHECK_MODEL_SS CHECK_MODEL_FF CHECK_CELL CHECK_LIBS_SS CHECK_LIBS_FF LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "abstract_timing: FAIL, $name is not set"
    exit 1
  }
}
set build $::env(CHECK_BUILD)/abstract_timing
file mkdir $build
set ::env(CHECK_TECH_LEF) [lindex $::env(LEF_FILES) 0]

# Run the sessions of one role in every mode and at every corner side by side
# The model is the same in both functional modes, and only the clocks and port budgets of the
# mode's constraints differ.
proc run_sessions {role} {
  global build modes corners
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set corner_name [string toupper $corner]
      set run ${mode}_$corner
      set ::env(CHECK_ROLE) $role
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_SDC) constraints/$mode.sdc
      set ::env(CHECK_LIBS) $::env(CHECK_LIBS_$corner_name)
      set ::env(CHECK_MODEL) $::env(CHECK_MODEL_$corner_name)
      # The wrapper's port drivers come from the buffer library of the corner
      set ::env(CHECK_DRIVER_LIBS) [lsearch -all -inline $::env(CHECK_LIBS) *INVBUF_RVT*]
      set ::env(CHECK_HELD_SDC) $build/${run}_held.sdc
      set ::env(CHECK_FLAT_RESULT) $build/${run}_flat.tcl
      set ::env(CHECK_RESULT) $build/${run}_$role.tcl
      file delete $::env(CHECK_RESULT)
      puts "abstract_timing: timing the [expr {$role eq "flat" ? "routed block flat" : "wrapper"}] in $mode at $corner"
      lappend sessions $run [open "|openroad -exit -no_splash -threads 1 [info script] >& $build/${run}_$role.log" w]
    }
  }
  unset ::env(CHECK_ROLE)
  set failed 0
  foreach {run session} $sessions {
    if {[catch {close $session}] || ![file readable $build/${run}_$role.tcl]} {
      puts "abstract_timing: FAIL, the $role session of $run failed, see $build/${run}_$role.log"
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
}
run_sessions flat
run_sessions model

# Checks that the model cannot carry
# A lane's data and its forwarded clock share the core tree inside the block, and the model
# gives them as separate arcs from core_clk, so the chip's derates split that common path
# without the credit that flat timing gives it. The pause ports have only
# set_max_delay -ignore_clock_latency bounds, and the model counts the clock tree into every arc.
set not_carried {
  lanes {setup hold}
  pause {setup hold}
}
set not_carried_reasons {
  lanes "forwarded lane clocks, see the lane table"
  pause "asynchronous bounds, met inside the block"
}

# Compare each group in each mode and at each corner
set misses {}
set compared [dict create]
foreach mode $modes {
  dict set compared $mode 0
  foreach corner $corners {
    set figures [dict create]
    foreach role {flat model} {
      set file [open $build/${mode}_${corner}_$role.tcl]
      set result [read $file]
      close $file
      dict set figures $role [dict get $result figures]
    }
    if {[dict get $result lane_clock_arcs] == 0} {
      lappend misses "$mode $corner: the model has no arc into the lane clock pins"
    }
    foreach driver {constraints strong} {
      set driver_name [expr {$driver eq "strong" ? "$strong_driver on every input" : "the constraints' input driver"}]
      puts ""
      puts "abstract_timing: $mode at [string toupper $corner], $driver_name, worst slack of each port group (ps)"
      puts [format "  %-6s %-5s %-7s %10s %10s %8s  %s" group check ports flat model diff "flat path"]
      foreach {group patterns} $groups {
        set counts [lmap role {flat model} {dict get $figures $role $driver $group ports}]
        if {[lindex $counts 0] == 0 || [lindex $counts 0] != [lindex $counts 1]} {
          lappend misses "$mode $corner $driver $group: [lindex $counts 0] ports in the block, [lindex $counts 1] in the wrapper"
        }
        foreach check {setup hold} {
          set carried [expr {!([dict exists $not_carried $group] && $check in [dict get $not_carried $group])}]
          foreach direction {inputs outputs} {
            if {[dict get $figures flat $driver $group $direction] == 0} {
              continue
            }
            set flat [dict get $figures flat $driver $group ${check}_$direction]
            set model [dict get $figures model $driver $group ${check}_$direction]
            set path [dict get $figures flat $driver $group ${check}_${direction}_path]
            if {$flat eq "" && $model eq ""} {
              puts [format "  %-6s %-5s %-7s %10s %10s %8s  %s" $group $check $direction none none "" "no constrained path"]
              continue
            }
            if {$flat eq "" || $model eq ""} {
              set diff ""
            } else {
              set diff [expr {$model - $flat}]
            }
            set shown [lmap value [list $flat $model] {expr {$value eq "" ? "none" : [format %.1f $value]}}]
            puts [format "  %-6s %-5s %-7s %10s %10s %8s  %s" $group $check $direction {*}$shown \
              [expr {$diff eq "" ? "" : [format %+.1f $diff]}] \
              [expr {$carried ? $path : "not carried: [dict get $not_carried_reasons $group]"}]]
            if {!$carried} {
              continue
            }
            dict incr compared $mode
            set where "$mode $corner $driver $group $check $direction"
            if {$diff eq ""} {
              lappend misses "$where: only the [expr {$flat eq "" ? "model" : "flat block"}] has a constrained path"
            } elseif {abs($diff) > $limit} {
              lappend misses "$where: model [format %.1f $model] ps against flat [format %.1f $flat] ps ($path)"
            }
          }
        }
      }
    }
  }
}

# Write the clock arrivals and leakage of each corner for the integration notes
# A row that both modes give alike, to the table's 0.1 ps, is written once with both modes.
set table_file [expr {[info exists ::env(CHECK_CLOCK_TABLE)] ? $::env(CHECK_CLOCK_TABLE) : "doc/integration_clocks.rst"}]
set def_sum [lindex [exec md5sum $::env(CHECK_DEF)] 0]
set rule "=========  ================  ======  ==========  ==========  =================================================="
set rows [dict create]
set leakage_rows [dict create]
foreach mode $modes {
  foreach corner $corners {
    set file [open $build/${mode}_${corner}_flat.tcl]
    set result [read $file]
    close $file
    dict for {pin clocks} [dict get $result arrivals] {
      dict for {clock times} $clocks {
        dict lappend rows [list $clock [string toupper $corner] {*}[lmap time $times {format %.1f $time}] $pin] $mode
      }
    }
    dict lappend leakage_rows "[format %.3f [expr {[dict get $result leakage] * 1e3}]] mW at [string toupper $corner]" $mode
  }
}
set table [open $table_file w]
puts $table ".. Generated by checks/abstract_timing.tcl (make abstract_timing) from $::env(CHECK_DEF) (md5 $def_sum)."
puts $table ""
puts $table $rule
puts $table "Clock      Mode              Corner  Early (ps)  Late (ps)   Register at the mean arrival"
puts $table $rule
foreach row [lsort -index 0 [dict keys $rows]] {
  lassign $row clock corner early late pin
  puts $table [format "%-9s  %-16s  %-6s  %-10s  %-10s  ``%s``" $clock [join [dict get $rows $row] {, }] $corner $early $late $pin]
}
puts $table $rule
puts $table ""
set leakage_text [lmap {figure leakage_modes} $leakage_rows {string cat $figure " (" [join $leakage_modes {, }] ")"}]
puts $table "Leakage of the whole block, from the libraries without activity: [join $leakage_text {, }]."
close $table
puts "abstract_timing: wrote $table_file"

# Write the flat hold of the carried groups with either driver for the integration notes
set hold_file [expr {[info exists ::env(CHECK_HOLD_TABLE)] ? $::env(CHECK_HOLD_TABLE) : "doc/integration_hold.rst"}]
set rule "======  ================  ======  ==================  =============================="
set rows [dict create]
foreach {group patterns} $groups {
  if {[dict exists $not_carried $group]} {
    continue
  }
  foreach corner $corners {
    foreach mode $modes {
      set file [open $build/${mode}_${corner}_flat.tcl]
      set result [read $file]
      close $file
      set shown [lmap driver {constraints strong} {
        set value [dict get $result figures $driver $group hold]
        expr {$value eq "" ? "none" : [format %+.1f $value]}
      }]
      dict lappend rows [list $group [string toupper $corner] {*}$shown] $mode
    }
  }
}
set table [open $hold_file w]
puts $table ".. Generated by checks/abstract_timing.tcl (make abstract_timing) from $::env(CHECK_DEF) (md5 $def_sum)."
puts $table ""
puts $table $rule
puts $table "Group   Mode              Corner  BUFx2 driver (ps)   $strong_driver driver (ps)"
puts $table $rule
dict for {row row_modes} $rows {
  lassign $row group corner constraints strong
  puts $table [format "%-6s  %-16s  %-6s  %-18s  %s" $group [join $row_modes {, }] $corner $constraints $strong]
}
puts $table $rule
close $table
puts "abstract_timing: wrote $hold_file"

# Judge the model in each mode
puts ""
foreach miss $misses {
  puts "abstract_timing: $miss"
}
set verdicts {}
foreach mode $modes {
  set mode_misses [llength [lsearch -all -glob $misses "$mode *"]]
  set state [expr {$mode_misses > 0 ? "FAIL" : "PASS"}]
  puts "abstract_timing: $mode $state, $mode_misses misses in [dict get $compared $mode] group checks at [llength $corners] corners, limit $limit ps"
  lappend verdicts "$mode [string tolower $state]"
}
if {[llength $misses] > 0} {
  puts "abstract_timing: FAIL, [join $verdicts {, }], [llength $misses] misses"
  exit 1
}
puts "abstract_timing: PASS, [join $verdicts {, }]"
exit 0
