# Clock trees

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir constraints.tcl]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]

# Hold the port buffers beside their pins through the whole stage; the tree and
# repair steps moved one of them 9 um inward otherwise
hold_port_buffers LOCKED

# Keep repair off the nets from the pins
keep_port_nets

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

# Give each clock gate a copy for every cluster of its registers, so that each gate
# drives at most cts_gate_sinks registers that lie within cts_gate_span of each other,
# itself, as a leaf buffer would. The tree builder then balances the tree against the
# gates' own delay. A gate with a tree of its own behind it put 150 ps between the gate
# and its last register, and trees built on gated nets apart were not balanced at all.
set units [$block getDbUnitsPerMicron]
set span [expr {round($cts_gate_span * $units)}]
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]

  # Cluster the registers: each cluster takes the leftmost free register and the free
  # ones within the span of it, up to the count
  set clusters {}
  while {[llength $sinks] > 0} {
    lassign [lindex $sinks 0] seed seed_x seed_y
    set members {}
    set rest {}
    foreach entry $sinks {
      lassign $entry iterm x y
      if {[llength $members] < $cts_gate_sinks && abs($x - $seed_x) <= $span && abs($y - $seed_y) <= $span} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    lappend clusters $members
    set sinks $rest
  }

  # Keep the first cluster on the gate, and give each other one a copy at its centre
  set index 0
  foreach members $clusters {
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    if {$index == 0} {
      set gate $inst
      $gate swapMaster $gate_master
    } else {
      set name "[$inst getName]_copy$index"
      set gate [odb::dbInst_create $block $gate_master $name]
      [$gate findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$gate findITerm ENA] connect [[$inst findITerm ENA] getNet]
      [$gate findITerm SE] connect [[$inst findITerm SE] getNet]
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$gate findITerm GCLK] connect $net
      foreach entry $members {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $gate setLocation $center_x $center_y
    $gate setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
global_connect
puts "cts: [llength $gates] clock gates and $copies copies, each driving up to $cts_gate_sinks registers within $cts_gate_span um"

# Build the trees from the clock ports, up to the gates
set root_nets [lmap clock {core_clk cfg_clk rx_clk} {[[$block findBTerm $clock] getNet] getName}]
clock_tree_synthesis -clk_nets $root_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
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
report_port_buffers ports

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
