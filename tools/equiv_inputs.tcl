# Equivalence job and netlist copies

lassign $argv template job netlist copy golden golden_copy
set design $env(DESIGN)
set ports $env(EQUIV_UNCOMPARED)

# Copy a netlist without the uncompared ports
proc copy_netlist {netlist copy design ports} {
  set file [open $netlist]
  set text [read $file]
  close $file
  puts "equiv: read $netlist, [string length $text] bytes"

  # Drop the ports from the header of the top module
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
    error "equiv: found $dropped of the ports $ports in the header of $design in $netlist"
  }
  set text [string replace $text $first $last [join $kept ",\n    "]]

  # Turn their declarations into wires, so that their drivers stay and go unread
  foreach port $ports {
    set pattern "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])?\\s+$port\\s*;"
    if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
      error "equiv: no single output declaration of $port in $netlist"
    }
  }

  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "equiv: wrote $copy without $ports"
}

# Write the candidate, and the golden where it is a netlist too
copy_netlist $netlist $copy $design $ports
if {$golden ne ""} {
  copy_netlist $golden $golden_copy $design $ports
}

# Resolve the libraries and the hints, since the checker refuses symbolic links
set libraries {}
foreach library [exec realpath {*}$env(SLOW_LIBS)] {
  lappend libraries '$library'
}
set hints {}
set needs {}
foreach folder $env(EQUIV_STAGES) {
  set folder [exec realpath -e $folder]
  set lec [file join $folder hints.lec]
  if {![file exists $lec]} {
    error "equiv: no hints.lec in $folder; synthesis must write its stages"
  }
  lappend hints '$folder'

  # Collect the job keys that the hints ask for
  set file [open $lec]
  foreach line [split [read $file] \n] {
    if {[regexp {^#\s*the job needs\s+(.+)$} $line -> key]} {
      lappend needs [string trim $key]
    }
  }
  close $file
}

# Fill in the job
set file [open $template]
set content [read $file]
close $file
set content [string map [list \
  @DESIGN@ $design \
  @LIBERTY@ [join $libraries ", "] \
  @HINTS@ [join $hints ", "] \
  @GATES@ $env(EQUIV_GATES) \
  @THREADS@ $env(EQUIV_THREADS) \
  @WALL@ $env(EQUIV_WALL)] $content]
if {[regexp {@[A-Z]+@} $content field]} {
  error "equiv: $field left unfilled in $template"
}
foreach key $needs {
  if {[lsearch -exact [split $content \n] $key] < 0} {
    error "equiv: the hints need '$key', which $template does not set"
  }
}
set file [open $job w]
puts -nonewline $file $content
close $file
puts "equiv: wrote $job, [llength $libraries] libraries, hints [join $hints {, }]"
