# Constraints

# Read the constraints and stop on any warning, such as a name that matches nothing.
# Behind the tree, cfg_clk's generated clock at its own port has no path from
# core_clk, so that one warning is expected then. With the fast corner loaded, the
# fast libraries' XOR and XNOR arcs that the slow ones lack are reported as well.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings 0
foreach line [split $sdc_messages "\n"] {
  if {![regexp {^\[?(WARNING|Warning)} $line]} {
    continue
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [regexp $sdc_tree_warning $line]} {
    continue
  }
  if {[info exists ::env(FAST_LIB_FILES)] && [regexp $sdc_corner_warning $line]} {
    continue
  }
  incr sdc_warnings
}
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading $::env(SDC_FILE)"
}
puts "constraints: read $::env(SDC_FILE) without warnings"
