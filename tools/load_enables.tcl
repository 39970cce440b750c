# Load enable extraction

set work $env(ENABLE_BUILD)
file mkdir $work

# Read the slow-corner libraries, for the kit cells and macros that the RTL instantiates
puts "load_enables: reading [llength $env(SLOW_LIBS)] Liberty files"
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}

# Keep every register under its RTL name, as the synthesis script does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design and its constraints
puts "load_enables: reading [llength $env(RTL_FILES)] sources, top $env(DESIGN)"
read_rtl -top $env(DESIGN) {*}$env(RTL_FILES)
set sdc_options {}
foreach dir $env(SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $env(SDC_FILE)

# Stop after the word-level optimization, where each register carries its clock, enable and
# synchronous reset, and before clock gating turns enables into gates.
# Both dumps number their nodes alike, so the internal text gives the names of the Verilog nets.
synthesize -stop_after wopt -dump wopt=$work/words.wir -dump wopt=$work/design.v
puts "load_enables: wrote $work/design.v and $work/words.wir"
