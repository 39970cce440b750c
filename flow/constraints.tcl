# Constraints

# Read the constraints and stop on any warning, such as a name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[?(WARNING|Warning)} $sdc_messages]
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading $::env(SDC_FILE)"
}
puts "constraints: read $::env(SDC_FILE) without warnings"
