# Egress lane timing table

# Hold each grade to its own lane receiver
# The specification's figures bind the 937.5 MHz grade. The 1,000 MHz grade is held to the
# faster product's receiver, which keeps the same skew budget of +-50 ps per lane. The period
# of each mode comes from its constraints.
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
set modes [list \
  func [list grade "937.5 MHz" sdc $constraints/func.sdc valid 483.0 pulse 480.0] \
  func_1000 [list grade "1,000 MHz" sdc $constraints/func_1000.sdc valid 450.0 pulse 450.0] \
]

# Window of the data against its lane clock at the pins
# The receiver needs each bit valid for the mode's time either side of the clock's rising edge, which
# rises half a period after the data leave. Uncertainty and the 0.5 % duty-cycle error of core_clk
# narrow what is left.
set setup_uncertainty 32.0
set hold_uncertainty 8.0
set duty_share 0.005
set lane_skew_limit 150.0
set corners {ss ff}
set corner_names {ss "Slow corner (SS, 0.63 V, 100 C)" ff "Fast corner (FF, 0.77 V, 0 C)"}

# Measure every lane at one corner
if {[info exists ::env(CHECK_CORNER)]} {
  source [file join [file dirname [info script]] timing_load.tcl]
  set period [get_property [get_clocks core_clk] period]
  set lanes [lsort -dictionary [lmap port [get_ports lane*_clk] {get_full_name $port}]]
  if {[llength $lanes] != 8} {
    error "expected 8 lane clocks, found [llength $lanes]"
  }

  # Time the lanes without output delay or uncertainty
  # Each slack then holds only the arrivals and the common-path credit, so the skew at the
  # pins is half a period less the setup slack, and the hold slack less half a period.
  set result [dict create period $period]
  foreach clock_port $lanes {
    set lane [string range $clock_port 4 end-4]
    set clock [get_clocks lane${lane}_clk]
    set ports [get_ports "lane${lane}_data* lane${lane}_ctrl*"]
    if {[llength $ports] != 72} {
      error "lane $lane has [llength $ports] data and control pins, not 72"
    }
    set_clock_uncertainty 0 $clock
    set_output_delay -clock $clock -max 0 $ports
    set_output_delay -clock $clock -min 0 $ports
    dict set result $lane ports $ports
  }

  # Read the clock edges, which the timer derives for generated clocks at its first update
  with_output_to_variable timing {
    report_worst_slack -max
  }
  with_output_to_variable properties {
    report_clock_properties
  }
  set edges [dict create]
  foreach line [split $properties \n] {
    if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name clock_period rise fall]} {
      dict set edges $name [list $rise $fall]
    }
  }
  if {![dict exists $edges core_clk]} {
    error "cannot read the clock waveforms of $::env(CHECK_SDC)"
  }

  foreach clock_port $lanes {
    set lane [string range $clock_port 4 end-4]
    set ports [dict get $result $lane ports]
    dict unset result $lane ports
    if {![dict exists $edges lane${lane}_clk]} {
      error "cannot read the waveform of lane${lane}_clk"
    }
    set rise_edge [lindex [dict get $edges lane${lane}_clk] 0]
    set half [expr {$rise_edge - [lindex [dict get $edges core_clk] 0]}]

    # Read each path before the next search, which frees it
    foreach {side sign offset} [list max -1 $half min 1 [expr {$half - $period}]] {
      set path [lindex [find_timing_paths -to $ports -path_delay $side] 0]
      if {$path eq "" || ![is_time [get_property $path slack]]} {
        error "lane $lane has no timed $side path to its pins"
      }
      dict set result $lane skew_$side [expr {$sign * [get_property $path slack] + $offset}]
      dict set result $lane skew_${side}_pin [get_full_name [get_property $path endpoint]]
    }

    # Read the lane clock's edges at its pin
    with_output_to_variable arrivals [list report_arrival -digits 3 $clock_port]
    foreach line [split $arrivals \n] {
      if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark rise_min rise_max fall_min fall_max]
          && $name eq "lane${lane}_clk"} {
        if {$mark eq "^"} {
          dict set result $lane rise_min $rise_min
          dict set result $lane rise_max $rise_max
        } else {
          dict set result $lane fall_min $fall_min
          dict set result $lane fall_max $fall_max
        }
      }
    }
    foreach key {rise_min rise_max fall_min fall_max} {
      if {![dict exists $result $lane $key] || ![is_time [dict get $result $lane $key]]} {
        error "cannot read the arrival of lane${lane}_clk at its pin"
      }
    }
    dict set result $lane latency_min [expr {[dict get $result $lane rise_min] - $rise_edge}]
    dict set result $lane latency_max [expr {[dict get $result $lane rise_max] - $rise_edge}]

    # Take the high time between mean arrivals
    # Both edges come down the same path, so the derate between them cancels as common-path pessimism.
    set rise [expr {([dict get $result $lane rise_min] + [dict get $result $lane rise_max]) / 2}]
    set fall [expr {([dict get $result $lane fall_min] + [dict get $result $lane fall_max]) / 2}]
    dict set result $lane high [expr {$fall - $rise}]
  }

  # Hand the figures to the summary
  set file [open $::env(CHECK_RESULT) w]
  puts $file $result
  close $file
  puts "lane_table: measured $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
  exit 0
}

# Start one session per mode and corner
foreach name {CHECK_BUILD CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    puts "lane_table: FAIL, $name is not set"
    exit 1
  }
}
set build $::env(CHECK_BUILD)/lane_table
file mkdir $build
set sessions {}
dict for {mode settings} $modes {
  foreach corner $corners {
    set libs_name CHECK_LIBS_[string toupper $corner]
    if {![info exists ::env($libs_name)]} {
      puts "lane_table: FAIL, $libs_name is not set"
      exit 1
    }
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_SDC) [dict get $settings sdc]
    set ::env(CHECK_LIBS) $::env($libs_name)
    set ::env(CHECK_RESULT) $build/${mode}_$corner.tcl
    file delete $::env(CHECK_RESULT)
    puts "lane_table: timing the lanes in $mode at $corner"
    # A session opened for writing can send its output to a log, and closing it waits for the end
    lappend sessions [list $mode $corner] [open "|openroad -exit -no_splash -threads 1 [info script] >& $build/${mode}_$corner.log" w]
  }
}
unset ::env(CHECK_CORNER)
set failed 0
foreach {run session} $sessions {
  lassign $run mode corner
  if {[catch {close $session}] || ![file readable $build/${mode}_$corner.tcl]} {
    puts "lane_table: FAIL, the session of $mode at $corner failed, see $build/${mode}_$corner.log"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

# Tabulate each mode and corner against the mode's limits
set misses {}
set tables {}
set limits {}
set worst {}
dict for {mode settings} $modes {
  set valid [dict get $settings valid]
  set pulse_limit [dict get $settings pulse]
  dict set worst $mode {skew_min 1e9 skew_max -1e9 pulse 1e9 lane_skew 0.0}
  foreach corner $corners {
    set file [open $build/${mode}_$corner.tcl]
    set result [read $file]
    close $file
    set period [dict get $result period]
    set half [expr {$period / 2}]
    set duty [expr {$duty_share * $period}]
    set window_low [expr {$valid - $half + $hold_uncertainty + $duty}]
    set window_high [expr {$half - $valid - $setup_uncertainty - $duty}]
    set lanes [lsort -integer [lsearch -all -inline -not [dict keys $result] period]]
    if {[llength $lanes] != 8} {
      puts "lane_table: FAIL, $mode at $corner measured [llength $lanes] lanes, not 8"
      exit 1
    }
    set earliest [tcl::mathfunc::min {*}[lmap lane $lanes {dict get $result $lane latency_min}]]

    # Keep the mode's limits, which must not differ between corners
    set mode_limits [list $period $valid $window_low $window_high $pulse_limit]
    if {[dict exists $limits $mode] && [dict get $limits $mode] ne $mode_limits} {
      puts "lane_table: FAIL, $mode has a period of [lindex [dict get $limits $mode] 0] ps at one corner and $period ps at $corner"
      exit 1
    }
    dict set limits $mode $mode_limits

    set rows {}
    foreach lane $lanes {
      set figures [dict get $result $lane]
      set skew_min [dict get $figures skew_min]
      set skew_max [dict get $figures skew_max]
      set offset [expr {[dict get $figures latency_max] - $earliest}]
      set high [expr {[dict get $figures high] - $duty}]
      set low [expr {$period - [dict get $figures high] - $duty}]
      lappend rows [list $lane $skew_min $skew_max [dict get $figures latency_min] [dict get $figures latency_max] $offset $high $low]
      set where "$mode $corner lane $lane"
      if {$skew_min < $window_low} {
        lappend misses "$where: [dict get $figures skew_min_pin] leads its clock by [format %.1f [expr {-$skew_min}]] ps"
      }
      if {$skew_max > $window_high} {
        lappend misses "$where: [dict get $figures skew_max_pin] lags its clock by [format %.1f $skew_max] ps"
      }
      if {min($high, $low) < $pulse_limit} {
        lappend misses "$where: clock high [format %.1f $high] ps, low [format %.1f $low] ps"
      }
      if {$offset > $lane_skew_limit} {
        lappend misses "$where: clock [format %.1f $offset] ps after the earliest lane"
      }
      dict set worst $mode skew_min [expr {min([dict get $worst $mode skew_min], $skew_min)}]
      dict set worst $mode skew_max [expr {max([dict get $worst $mode skew_max], $skew_max)}]
      dict set worst $mode pulse [expr {min([dict get $worst $mode pulse], $high, $low)}]
      dict set worst $mode lane_skew [expr {max([dict get $worst $mode lane_skew], $offset)}]
    }
    dict set tables $mode $corner $rows

    # Print the table of the mode and corner
    puts ""
    puts [format "lane_table: %s at %s, period %.3f ps, window %.1f to %.1f ps, high and low at least %.0f ps" \
      $mode [string toupper $corner] $period $window_low $window_high $pulse_limit]
    puts [format "  %4s %9s %9s %9s %9s %9s %9s %9s" lane "skew min" "skew max" "clk min" "clk max" offset high low]
    foreach row $rows {
      puts [format "  %4d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    }
  }
}

# Write the table for integration
set table_file [expr {[info exists ::env(CHECK_LANE_TABLE)] ? $::env(CHECK_LANE_TABLE) : "doc/lane_table.rst"}]
set def_sum [lindex [exec md5sum $::env(CHECK_DEF)] 0]
set rst [open $table_file w]
puts $rst ".. Generated by checks/lane_table.tcl (make lane_table) from $::env(CHECK_DEF) (md5 $def_sum)."
puts $rst ""
puts $rst "Egress lane timing"
puts $rst "=================="
puts $rst ""
puts $rst "These figures come from the routed layout with extracted parasitics and 5 % on-chip variation, timed in both functional modes at SS and FF."
puts $rst "Skew is the arrival of a lane's data and control bits at the pins less the arrival of the lane's own clock at its pin, with the credit for their common clock path."
puts $rst "A negative skew means that the data lead the clock."
puts $rst "The clock columns give the lane clock's latency at its pin, early and late, and the offset is its late latency after the earliest lane's early one."
puts $rst "High and low times include the duty-cycle error of core_clk, 0.5 % of the period."
puts $rst ""
puts $rst "Each speed grade is held to its own lane receiver."
puts $rst "The specification's figures bind the [dict get $modes func grade] grade (mode func)."
puts $rst "The [dict get $modes func_1000 grade] grade (mode func_1000) is held to the faster product's receiver figures, which keep the same skew budget of +-50 ps per lane."
puts $rst "Every bit must lie within the skew window, and every lane clock within [format %.0f $lane_skew_limit] ps of the earliest lane in both grades."
puts $rst ""
set rule "==========  ===========  ===========  ===========  ============"
puts $rst $rule
puts $rst "Mode        Core period  Valid time   Skew window  High and low"
puts $rst "            (ps)         (ps)         (ps)         (ps)"
puts $rst $rule
dict for {mode mode_limits} $limits {
  lassign $mode_limits period valid window_low window_high pulse_limit
  puts $rst [format "%-10s  %-11.3f  %-11.0f  %-11s  %.0f" $mode $period $valid \
    [format "%.0f to %+.0f" $window_low $window_high] $pulse_limit]
}
puts $rst $rule
dict for {mode corner_tables} $tables {
  set title "[dict get $modes $mode grade] grade (mode $mode)"
  puts $rst ""
  puts $rst $title
  puts $rst [string repeat - [string length $title]]
  dict for {corner rows} $corner_tables {
    set title [dict get $corner_names $corner]
    puts $rst ""
    puts $rst $title
    puts $rst [string repeat ~ [string length $title]]
    puts $rst ""
    set rule "====  ========  ========  ========  ========  ========  ========  ========"
    puts $rst $rule
    puts $rst "Lane  Skew min  Skew max  Clk min   Clk max   Offset    High      Low"
    puts $rst "      (ps)      (ps)      (ps)      (ps)      (ps)      (ps)      (ps)"
    puts $rst $rule
    foreach row $rows {
      puts $rst [string trimright [format "%-4d  %-8.1f  %-8.1f  %-8.1f  %-8.1f  %-8.1f  %-8.1f  %-8.1f" {*}$row]]
    }
    puts $rst $rule
  }
}
close $rst
puts ""
puts "lane_table: wrote $table_file"

# Judge each mode against its limits
foreach miss $misses {
  puts "lane_table: miss in $miss"
}
set verdicts {}
dict for {mode figures} $worst {
  lassign [dict get $limits $mode] period valid window_low window_high pulse_limit
  set mode_misses [llength [lsearch -all -glob $misses "$mode *"]]
  set state [expr {$mode_misses > 0 ? "FAIL" : "PASS"}]
  puts [format "lane_table: %s %s, %d misses, skew %.1f to %.1f ps (window %.1f to %.1f), lane clocks %.1f ps apart (limit %.0f), pulse %.1f ps (limit %.0f)" \
    $mode $state $mode_misses [dict get $figures skew_min] [dict get $figures skew_max] $window_low $window_high \
    [dict get $figures lane_skew] $lane_skew_limit [dict get $figures pulse] $pulse_limit]
  lappend verdicts "$mode [string tolower $state]"
}
if {[llength $misses] > 0} {
  puts "lane_table: FAIL, [join $verdicts {, }], [llength $misses] misses"
  exit 1
}
puts "lane_table: PASS, [join $verdicts {, }]"
exit 0
