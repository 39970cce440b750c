# Clock trees

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir constraints.tcl]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]

# Hold the port buffers beside their pins through the whole stage; the tree and
# repair steps moved one of them 9 um inward otherwise
hold_port_buffers LOCKED

# Estimate clock wires as M5, since the kit's figure for them is far too high
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the macro clock pins off the clock nets. The tree builder would give them
# a tree of their own, clocked well ahead of the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pin_names && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off their nets"

# Build the trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
report_cts -out_file $results/cts.txt

# Give each macro its own leaf, a sibling of the register leaf nearest its clock pins,
# so that it is clocked with the registers round it
set db [ord::get_db]
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_pins [$iterm getInst] $iterm
  set macro_root([$iterm getInst]) $root_name
}
dict for {inst pins} $macro_pins {
  lassign [iterm_center [lindex $pins 0]] x y
  set leaves [clock_leaves [$block findNet $macro_root($inst)]]
  lassign [nearest_leaf $leaves [list $x $y]] template distance
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clk_leaf
  add_leaf $name $template [$db findMaster $macro_leaf_buffer] [list $x $y] $pins
  puts "cts: [$inst getName] on $name, beside [$template getName] [um_text $distance] um away"
}

# Give each lane's output registers and forwarding inverter a leaf of their own
source [file join $flow_dir lane_leaves.tcl]

# Legalize the new cells and connect their supplies
detailed_placement
global_connect
estimate_parasitics -placement

# Time against the tree: the port budgets follow the registers' mean clock arrival
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
estimate_parasitics -placement

# Match the config tree to the core tree, since the two talk as synchronous clocks
source [file join $flow_dir clock_balance.tcl]

# Move the scan inputs off the lane outputs, then keep the lane outputs and the
# forwarding inverters out of repair, which would judge them before their clocks
# are tuned
source [file join $flow_dir lane_scan.tcl]
foreach net [lane_nets] {
  set_dont_touch $net
}
foreach cell [lane_cells] {
  set_dont_touch $cell
}

# Repair setup, then hold with a margin
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
improve_placement

# Delay each forwarded lane clock against its data, and keep the delay cells as tuned
estimate_parasitics -placement
source [file join $flow_dir lane_clocks.tcl]
foreach net [lane_nets] {
  set_dont_touch $net
}
foreach cell [lane_cells] {
  set_dont_touch $cell
}
detailed_placement
global_connect
check_placement -verbose
set cells_legalized 1
lassign [port_buffer_distance] distance where
puts "ports: farthest cell [format %.1f $distance] um from its pin ($where)"

# Report the trees and timing at the slow corner
estimate_parasitics -placement
source [file join $flow_dir clock_report.tcl]
report_checks -path_delay max -group_path_count 5 -format end > $results/timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $results/timing.txt
report_checks -path_delay max >> $results/timing.txt
report_checks -path_delay min >> $results/timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Stop on untimed ends, misplaced macros and open supplies
source [file join $flow_dir place_checks.tcl]

# Save the trees
hold_port_buffers PLACED
write_db $results/$design.odb
write_def $results/$design.def
puts "cts: wrote $results/$design.odb"
