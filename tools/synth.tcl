# Synthesis script

set design $env(DESIGN)
set results $env(SYNTH_DIR)
file mkdir $results
set_thread_count $env(THREADS)

# Read the slow-corner libraries, macros last
puts "synth: reading [llength $env(SLOW_LIBS)] Liberty files"
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Read the layers and cells for the wire estimate
foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# Keep every register and its polarity, so that layout can swap each flop for its scan twin
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port

# Put clock gates in place of hold multiplexers, on register groups of SYNTH_GATE_BITS
# and up, at most 16 registers a gate, and none behind the RTL's own gates, so that one
# gate at most lies between a clock port and a register
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_GATE_BITS) -max_bits 16 -not_behind_gates

# Read the design and its constraints
puts "synth: reading [llength $env(RTL_FILES)] sources, top $design"
read_rtl -top $design {*}$env(RTL_FILES)
set sdc_options {}
foreach dir $env(SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $env(SDC_FILE)

# Build the netlist
synthesize -effort $env(SYNTH_EFFORT) -stages $results/stages

# Write the hints that an equivalence proof of the gated netlist needs
write_hints $results/hints

# Write the netlist and the tool's reports
write_netlist $results/$design.v
report_results > $results/results.txt
report_estimate > $results/estimate.txt
report_cell_usage -flat > $results/cell_usage.txt
puts "synth: wrote $results/$design.v"

# Count the cells by kind
set counts [dict create all 0 logic 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0 slvt 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts all
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match *_SL $ref]} {
    dict incr counts slvt
  }
  if {[string match TIE* $ref]} {
    dict incr counts ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
    if {[get_property $cell is_inverter]} {
      dict incr counts inverters
    }
    if {[string match ICG* $ref]} {
      dict incr counts clock_gates
    }
  }
}
dict set counts registers [llength [all_registers -cells -edge_triggered]]
set report [open $results/cell_count.txt w]
puts $report "cells_all [dict get $counts all]"
puts $report "cells_logic [dict get $counts logic]"
puts $report "buffers [dict get $counts buffers]"
puts $report "ties [dict get $counts ties]"
puts $report "inverters [dict get $counts inverters]"
puts $report "registers [dict get $counts registers]"
puts $report "clock_gates [dict get $counts clock_gates]"
puts $report "macros [dict get $counts macros]"
puts $report "cell_area_um2 [format %.1f [dict get $areas cells]]"
puts $report "macro_area_um2 [format %.1f [dict get $areas macros]]"
puts $report "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / ([dict get $counts all] - [dict get $counts macros])}]]"
close $report
puts "synth: [dict get $counts all] cells, [dict get $counts logic] logic cells without buffers and ties,\
  [format %.1f [dict get $areas cells]] um2 of cells"
