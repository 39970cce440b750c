# Clock tree skew and insertion delay

set skew_limit 80.0
set insertion_limit 350.0
set clocks {core_clk cfg_clk}
set corners {ss tt ff}
set modes {func func_1000 shift}

# Measure one corner and mode
if {[info exists ::env(CHECK_CORNER)]} {
  source [file join [file dirname [info script]] timing_load.tcl]

  # Let the clock through the gates in shift
  # OpenSTA passes no rising edge through a clock gate whose enable is held at 1, so the
  # gated registers would lose their clock. The gate's delay does not depend on the enable.
  if {$::env(CHECK_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Collect the sinks of each clock: register and macro clock pins
  # Clock gates and the lane forwarding cells drive the tree on, so they are no sinks.
  set result {}
  foreach clock $clocks {
    if {[llength [all_registers -fall_clock $clock -clock_pins]] > 0} {
      error "$clock has registers on its falling edge, which this check does not measure"
    }
    set sinks [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set drives_clock 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          set drives_clock 1
        }
      }
      if {!$drives_clock} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] >= 0} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }

    # Take each sink's latency midway between early and late, which removes the 5 % derate
    set latencies {}
    dict for {name pin} $sinks {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![is_time $early] || ![is_time $late]} {
        error "no clock arrival at $name"
      }
      lappend latencies [list [expr {($early + $late) / 2}] $name]
    }
    if {[llength $latencies] == 0} {
      error "$clock reaches no register"
    }
    dict set result $clock $latencies
  }

  # Hand the latencies to the summary
  set file [open $::env(CHECK_RESULT) w]
  puts $file $result
  close $file
  puts "clock_tree: measured $::env(CHECK_MODE) $::env(CHECK_CORNER)"
  exit 0
}

# Start one session per mode and corner
foreach name {CHECK_BUILD CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: FAIL, $name is not set"
    exit 1
  }
}
set build $::env(CHECK_BUILD)/clock_tree
file mkdir $build
set jobs [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 2}]
set runs {}
foreach mode $modes {
  foreach corner $corners {
    lappend runs [list $mode $corner]
  }
}
set failed {}
for {set first 0} {$first < [llength $runs]} {incr first $jobs} {
  set sessions {}
  foreach run [lrange $runs $first [expr {$first + $jobs - 1}]] {
    lassign $run mode corner
    set libs_name CHECK_LIBS_[string toupper $corner]
    if {![info exists ::env($libs_name)]} {
      puts "clock_tree: FAIL, $libs_name is not set"
      exit 1
    }
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_SDC) constraints/$mode.sdc
    set ::env(CHECK_LIBS) $::env($libs_name)
    set ::env(CHECK_RESULT) $build/${mode}_$corner.tcl
    file delete $::env(CHECK_RESULT)
    puts "clock_tree: timing $mode at $corner"
    # A session opened for writing can send its output to a log, and closing it waits for the end
    lappend sessions $run [open "|openroad -exit -no_splash -threads 1 [info script] >& $build/${mode}_$corner.log" w]
  }
  unset ::env(CHECK_CORNER)
  foreach {run session} $sessions {
    if {[catch {close $session}]} {
      puts "clock_tree: session [join $run { }] failed, see $build/[join $run _].log"
      lappend failed $run
    }
  }
}

# Tabulate each corner and mode, alone and together
set worst [dict create]
set misses {}
foreach run $runs {
  lassign $run mode corner
  if {![dict exists $worst $mode]} {
    dict set worst $mode {skew 0.0 insertion 0.0}
  }
  if {$run in $failed} {
    continue
  }
  set file [open $build/${mode}_$corner.tcl]
  set result [read $file]
  close $file
  puts ""
  puts "clock_tree: $mode at $corner"
  puts [format "  %-18s %6s %9s %9s %9s  %s" clocks sinks "min ps" "max ps" "skew ps" "latest sink"]
  set groups [dict create]
  foreach clock $clocks {
    dict set groups $clock [dict get $result $clock]
  }
  dict set groups [join $clocks +] [concat {*}[dict values $result]]
  dict for {group latencies} $groups {
    set sorted [lsort -real -index 0 $latencies]
    set early [lindex $sorted 0 0]
    lassign [lindex $sorted end] late latest
    set skew [expr {$late - $early}]
    puts [format "  %-18s %6d %9.1f %9.1f %9.1f  %s" $group [llength $sorted] $early $late $skew $latest]
    if {$skew > $skew_limit || $late > $insertion_limit} {
      lappend misses [format "%s at %s, %s: skew %.1f ps, insertion %.1f ps" $mode $corner $group $skew $late]
    }
    dict set worst $mode skew [expr {max([dict get $worst $mode skew], $skew)}]
    dict set worst $mode insertion [expr {max([dict get $worst $mode insertion], $late)}]
  }
}

# Judge each mode against the limits
puts ""
set verdicts {}
dict for {mode figures} $worst {
  set mode_failed [lsearch -all -index 0 $failed $mode]
  set mode_misses [lsearch -all -glob $misses "$mode at *"]
  if {[llength $mode_failed] > 0} {
    set verdict "[llength $mode_failed] corners could not be measured"
  } else {
    set verdict [format "worst skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" \
      [dict get $figures skew] $skew_limit [dict get $figures insertion] $insertion_limit]
  }
  set state [expr {[llength $mode_failed] + [llength $mode_misses] > 0 ? "FAIL" : "PASS"}]
  puts "clock_tree: $mode $state, $verdict"
  lappend verdicts "$mode [string tolower $state]"
}
foreach miss $misses {
  puts "clock_tree: miss in $miss"
}
if {[llength $failed] > 0} {
  puts "clock_tree: FAIL, [llength $failed] of [llength $runs] sessions could not measure, [join $verdicts {, }]"
  exit 1
}
if {[llength $misses] > 0} {
  puts "clock_tree: FAIL, [llength $misses] misses, [join $verdicts {, }]"
  exit 1
}
puts "clock_tree: PASS, [join $verdicts {, }]"
exit 0
