# Routed design for one corner and mode

# Read the environment of the session
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_LIBS LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_LIBS) $::env(LEF_FILES)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Read the kit, the corner's libraries and the routed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Read the constraints, then the parasitics
# The parasitics come last because a load set after them is timed wrongly until they are read again.
# A warning from the reader means that some net's network was dropped, so it stops the check.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
with_output_to_variable spef_messages [list read_spef $::env(CHECK_SPEF)]
if {[regexp -line {^\[?WARNING.*$} $spef_messages warning]} {
  error "the parasitics do not fit the design, [regexp -all -line {^\[?WARNING} $spef_messages] warnings such as: $warning"
}

# Refuse parasitics that miss a loaded net
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set port [$block findBTerm $name]
  set pin [$block findITerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {$pin ne "NULL"} {
    set net [$pin getNet]
  } else {
    error "cannot find the unannotated driver $name"
  }
  # An output left open, such as a full adder's unused carry, has no net and no load
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach load [$net getITerms] {
    incr loads [$load isInputSignal]
  }
  foreach load [$net getBTerms] {
    incr loads [expr {[$load getIoType] eq "OUTPUT"}]
  }
  if {$loads > 0} {
    lappend missing [$net getName]
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] loaded nets have no parasitics in $::env(CHECK_SPEF), such as [lrange $missing 0 4]"
}
puts "load: $::env(CHECK_DEF) with $::env(CHECK_SPEF) under $::env(CHECK_SDC), $unannotated drivers without a load unannotated"

# Accept only a finite time, since the timer gives INF where no edge arrives
proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}
