# Design loading for every layout stage

source [file join [file dirname [info script]] settings.tcl]

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
file mkdir $results

# Read the kit, the macro views and the libraries of the slow corner, and of the
# fast one where a stage repairs hold at both
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read the netlist or the previous stage
if {[info exists ::env(INPUT_DB)]} {
  puts "load: reading $::env(INPUT_DB)"
  read_db $::env(INPUT_DB)
} else {
  puts "load: reading $::env(NETLIST)"
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the wire values; the kit gives M8 and M9 no resistance
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0

# Bar the unwanted cells and keep signals to their layers
set_dont_use $::env(DONT_USE_CELLS)
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
