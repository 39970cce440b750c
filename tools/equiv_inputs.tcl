# Equivalence job and netlist copy

lassign $argv netlist copy template job
set design $env(DESIGN)
set ports $env(EQUIV_UNCOMPARED)

# Read the netlist
set file [open $netlist]
set text [read $file]
close $file
puts "equiv: read $netlist, [string length $text] bytes"

# Drop the uncompared ports from the header of the top module
if {![regexp -indices "module\\s+$design\\s*\\(" $text header]} {
  error "equiv: no module $design in $netlist"
}
set first [expr {[lindex $header 1] + 1}]
set last [expr {[string first ");" $text $first] - 1}]
set kept {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
set dropped [expr {[llength [split [string range $text $first $last] ,]] - [llength $kept]}]
if {$dropped != [llength $ports]} {
  error "equiv: found $dropped of the ports $ports in the header of $design"
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Turn their declarations into wires, so that their drivers stay and go unread
foreach port $ports {
  set pattern "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+$port\\s*;"
  if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
    error "equiv: no single output declaration of $port in $netlist"
  }
}

# Write the copy
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "equiv: wrote $copy without $ports"

# Resolve the libraries and the stages, since the checker refuses symbolic links
set libraries {}
foreach library [exec realpath {*}$env(SLOW_LIBS)] {
  lappend libraries '$library'
}
set stages [exec realpath -e $env(EQUIV_STAGES)]
if {![file exists [file join $stages hints.lec]]} {
  error "equiv: no hints.lec in $stages; synthesis must write its stages"
}

# Fill in the job
set file [open $template]
set content [read $file]
close $file
set content [string map [list \
  @DESIGN@ $design \
  @LIBERTY@ [join $libraries ", "] \
  @STAGES@ $stages \
  @THREADS@ $env(EQUIV_THREADS) \
  @WALL@ $env(EQUIV_WALL)] $content]
if {[regexp {@[A-Z]+@} $content field]} {
  error "equiv: $field left unfilled in $template"
}
set file [open $job w]
puts -nonewline $file $content
close $file
puts "equiv: wrote $job, [llength $libraries] libraries, stages in $stages"
