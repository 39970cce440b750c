# Route retry

# Drop the wires of the nets that the router's report names and route them again,
# until no marker is left or the rounds run out, and return the markers left
proc route_again {report rounds} {
  set markers [finish_route]
  for {set round 0} {$round < $rounds && $markers > 0} {incr round} {
    set names {}
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      dict set names $name 1
    }
    close $file
    set dropped 0
    foreach name [dict keys $names] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "route: $markers markers, wires of $dropped nets dropped and routed again"
    detailed_route -output_drc $report -verbose 1
    set markers [finish_route]
  }
  return $markers
}
