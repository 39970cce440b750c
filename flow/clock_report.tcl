# Clock tree report

# Report latency and skew of the register trees
report_clock_latency -clock {core_clk cfg_clk rx_clk} > $results/clock_latency.txt
report_clock_skew -clock {core_clk cfg_clk rx_clk} >> $results/clock_latency.txt
report_clock_skew -hold -clock {core_clk cfg_clk rx_clk} >> $results/clock_latency.txt
set report_file [open $results/clock_latency.txt]
foreach line [split [read $report_file] "\n"] {
  if {[string trim $line] ne ""} {
    puts "clock: $line"
  }
}
close $report_file

# Return the input of a cell that times the given output, with the arc's sense
proc stage_input {output} {
  set iterm [$::block findITerm $output]
  if {$iterm eq "NULL"} {
    error "lanes: cannot find the pin $output"
  }
  set inst [$iterm getInst]
  set inputs {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set edges [get_timing_edges -from [get_pins [$pin getName]] -to [get_pins $output]]
    if {[llength $edges] > 0} {
      lappend inputs [list [$pin getName] [get_property [lindex $edges 0] sense]]
    }
  }
  if {[llength $inputs] != 1} {
    error "lanes: $output is timed from [llength $inputs] inputs, expected one"
  }
  return [lindex $inputs 0]
}

# Walk from a clock input back to the clock port
# Returns the driver pins from the leaf up, each with the sense of its own arc.
proc clock_drivers {input} {
  set bterm [$::block findBTerm $input]
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[$::block findITerm $input] getNet]}]
  set drivers {}
  while {[llength $drivers] < 100} {
    if {$net eq "NULL"} {
      error "lanes: the clock path of $input is open"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports {}
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          lappend ports [$port getName]
        }
      }
      if {[llength $ports] != 1} {
        error "lanes: the clock path of $input ends on [$net getName] without a clock port"
      }
      return $drivers
    }
    set output [$driver getName]
    lassign [stage_input $output] stage sense
    lappend drivers [get_full_name [get_pins $output]] $sense
    set net [[$::block findITerm $stage] getNet]
  }
  error "lanes: the clock path of $input has no end"
}

# Give a lane path the whole credit of the clock path that it shares
# Where launch and capture edges run in opposite directions on a shared clock path, the
# layout tool credits only the derates on it and leaves out the spread of early and late
# slews. The sign-off timer credits the whole spread of the capture edge at the last
# shared pin, so the slack is taken again with that credit. Returns the credited slack,
# the tool's credit, the whole credit and the shared pin.
proc lane_credit {path_end capture_drivers} {
  set start [get_full_name [get_property $path_end startpoint]]
  set launch_pins {}
  if {[$::block findBTerm $start] eq "NULL"} {
    lassign [stage_input [[$::block findITerm $start] getName]] clock_input
    foreach {pin sense} [clock_drivers $clock_input] {
      lappend launch_pins $pin
    }
  }

  # Follow the lane clock's rising edge at its pin back to the first pin shared with the launch
  set edge rise
  set shared ""
  foreach {pin sense} $capture_drivers {
    if {$pin in $launch_pins} {
      set shared $pin
      break
    }
    switch $sense {
      positive_unate {}
      negative_unate {set edge [expr {$edge eq "rise" ? "fall" : "rise"}]}
      default {error "lanes: $pin has a $sense arc on the lane clock path"}
    }
  }
  if {$shared eq ""} {
    error "lanes: the path from $start shares no clock pin with its lane clock"
  }

  set late [get_property [get_pins $shared] arrival_max_$edge]
  set early [get_property [get_pins $shared] arrival_min_$edge]
  set tool_credit [expr {abs([sta::time_sta_ui [sta::PathEnd_crpr $path_end]])}]
  set slack [get_property $path_end slack]
  foreach value [list $late $early $tool_credit $slack] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "lanes: cannot read the arrivals and credit of the path from $start, got $value"
    }
  }
  set credit [expr {$late - $early}]
  return [list [expr {$slack - $tool_credit + $credit}] $tool_credit $credit $shared]
}

# Time each lane with the whole credit of its shared clock path
set lane_credit_reason "The layout tool credits only the derates on the clock path that a lane's data and its forwarded clock share, because their edges run in opposite directions there. Sign-off credits the whole early to late spread at the shared pin, so the lanes are also given with that credit."
set lane_rows {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set ports [get_ports "lane${lane}_data* lane${lane}_ctrl*"]
  set capture_drivers [clock_drivers lane${lane}_clk]
  set row [list $lane]
  foreach side {max min} {
    set paths [find_timing_paths -to $ports -path_delay $side -group_path_count [llength $ports] -endpoint_path_count 1]
    if {[llength $paths] != [llength $ports]} {
      error "lanes: lane $lane has [llength $paths] timed $side paths to its [llength $ports] pins"
    }
    set tool_worst {}
    set worst {}
    foreach path_end $paths {
      set tool [get_property $path_end slack]
      if {$tool_worst eq "" || $tool < $tool_worst} {
        set tool_worst $tool
      }
      set credited [lane_credit $path_end $capture_drivers]
      if {$worst eq "" || [lindex $credited 0] < [lindex $worst 0]} {
        set worst [list {*}$credited [get_full_name [get_property $path_end endpoint]]]
      }
    }
    lappend row $tool_worst {*}$worst
  }

  # Read the rising edge of the lane clock at its pin
  set clock_port [get_ports lane${lane}_clk]
  set early [get_property $clock_port arrival_min_rise]
  set late [get_property $clock_port arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "lanes: cannot read the arrival of lane${lane}_clk at its pin, got $value"
    }
  }
  lappend row $early $late
  lappend lane_rows $row
}

# Write the lane table and the log lines
set lane_report [open $results/lanes.txt w]
puts $lane_report "# $lane_credit_reason"
puts $lane_report "# Figures in ps: the tool's worst slack, the worst with the whole credit, the tool's credit of the whole, the shared pin and the clock's rising edge at its pin."
puts "lanes: $lane_credit_reason"
foreach row $lane_rows {
  lassign $row lane setup_tool setup setup_tool_credit setup_credit shared setup_pin \
    hold_tool hold hold_tool_credit hold_credit hold_shared hold_pin early late
  puts $lane_report [format "lane %d setup %.1f credited_setup %.1f setup_credit %.1f of %.1f hold %.1f credited_hold %.1f hold_credit %.1f of %.1f shared %s clock_early %.1f clock_late %.1f" \
    $lane $setup_tool $setup $setup_tool_credit $setup_credit $hold_tool $hold $hold_tool_credit $hold_credit $shared $early $late]
  puts [format "lanes: lane %d, setup %+.1f hold %+.1f ps at the pins with the whole credit of %.1f ps at %s (the tool's %+.1f and %+.1f with %.1f ps), clock rises at %.1f to %.1f ps" \
    $lane $setup $hold $setup_credit $shared $setup_tool $hold_tool $setup_tool_credit $early $late]
}
close $lane_report

# Write lane 0's paths as the tool reports them, under the reason
set path_file [open $results/lane0_path.txt w]
puts $path_file [format "The slacks below carry the layout tool's credit. With the whole credit lane 0 has %+.1f ps of setup and %+.1f ps of hold (lanes.txt)." \
  [lindex $lane_rows 0 2] [lindex $lane_rows 0 8]]
puts $path_file $lane_credit_reason
puts $path_file ""
close $path_file
report_checks -to [get_ports lane0_data*] -path_delay max -format full_clock_expanded >> $results/lane0_path.txt
report_checks -to [get_ports lane0_data*] -path_delay min -format full_clock_expanded >> $results/lane0_path.txt
