# Timing views and corner checks

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]
set view $::env(VIEW_NAME)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)

# Read the constraints. A timing model is written from the final constraints less
# their port drivers, which it would count into every arc.
if {$::env(VIEW_MODEL)} {
  set sdc_file [open $::env(SDC_FILE)]
  set kept {}
  foreach line [split [read $sdc_file] "\n"] {
    if {![string match set_driving_cell* $line]} {
      lappend kept $line
    }
  }
  close $sdc_file
  set ::env(SDC_FILE) $results/${design}_${view}_model.sdc
  set sdc_file [open $::env(SDC_FILE) w]
  puts $sdc_file [join $kept "\n"]
  close $sdc_file
}
source [file join $flow_dir constraints.tcl]

# Take the typical setup and hold checks of the macros at FF
# The final constraints were written at the slow corner and carry its factors on the
# macros' setup and hold checks; with the fast libraries alone the constraints leave
# them out, and so does the fast view.
if {$view in {fast fast_check}} {
  set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -late 1.0 -cell_check $macro_cells
  set_timing_derate -early 1.0 -cell_check $macro_cells
}

# Report timing and lanes at this corner
source [file join $flow_dir clock_report.tcl]
set stage_name views
if {$::env(VIEW_MODEL)} {
  puts "views: this session reads the constraints without their port drivers, as the model needs, so its slacks are not the block's"
}
source [file join $flow_dir timing_report.tcl]

# Write the timing model, and the abstract once
# The layout tool's settings come first, so that the model times every input of a
# gate on its own, as the flat check and the chip's timer do.
if {$::env(VIEW_MODEL)} {
  if {[info exists ::env(MODEL_SETTINGS)] && $::env(MODEL_SETTINGS) ne ""} {
    source $::env(MODEL_SETTINGS)
    puts "views: read $::env(MODEL_SETTINGS) for the model"
  }
  write_timing_model -library_name ${design}_${view} $results/${design}_${view}.lib
  puts "views: wrote $results/${design}_${view}.lib"
  if {$view eq "slow"} {
    source [file join $flow_dir abstract.tcl]
  }
}
