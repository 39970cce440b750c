# Hold buffer ahead of a port buffer

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_buffer {port} {
  set inst [$::block findInst "[regsub -all {\W} $port _]_port"]
  if {$inst eq "NULL"} {
    error "case: no port buffer on $port"
  }
  return $inst
}

# Put a hold buffer between host_cpl_data[142] and its port buffer, 3 um from the pin,
# as hold repair did in release 1.3
set pin [$block findBTerm {host_cpl_data[142]}]
set buffer [port_buffer [$pin getName]]
set hold [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_case]
set net [odb::dbNet_create $block hold_case_net]
set input [$buffer findITerm A]
set pin_net [$input getNet]
$input disconnect
$input connect $net
[$hold findITerm A] connect $pin_net
[$hold findITerm Y] connect $net
set box [$pin getBBox]
$hold setLocation [expr {[$box xMax] + round(3.0 * $dbu)}] [$box yMin]
$hold setPlacementStatus PLACED
puts "case: hold_case ahead of [$buffer getName]"

# Draw the port buffer of host_rd_valid 8 um away from its pin
set buffer [port_buffer host_rd_valid]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + round(8.0 * $dbu)}] $y
puts "case: [$buffer getName] moved 8 um east"

write_def $::env(BAD_DEF)
puts "case: wrote $::env(BAD_DEF)"
