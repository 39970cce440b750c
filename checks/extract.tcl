# Parasitics for the checks

set def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Read the kit and the routed design
foreach path [list $def $rules] {
  if {![file readable $path]} {
    puts "extract: FAIL, cannot read $path"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "extract: reading $def"
read_def $def
set block [ord::get_db_block]

# Refuse a design without signal wires
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "extract: $routed of $signal_nets connected signal nets carry wires"
if {$routed == 0 || $routed < $signal_nets} {
  puts "extract: FAIL, the design is not fully routed"
  exit 1
}

# Extract with the kit's rules and its via resistances, which the rules leave out.
# Without the vias, lane hold read 3.5 to 4.5 ps higher than in sign-off at SS.
read_liberty [lsearch -inline $::env(CHECK_LIBS_SS) *INVBUF_RVT*]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef
puts "extract: wrote $spef"
