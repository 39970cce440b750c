# Block abstract

# Lift the NoC reservation, which keeps this block's router off the tracks that the
# top uses, so that the abstract leaves those tracks open
set noc_tech_layer [$tech findLayer $noc_layer]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $noc_tech_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Write the abstract twice: with merged shapes, and with the exact shapes, whose
# gaps on the NoC layer are the reserved tracks. Merging closes those gaps.
write_abstract_lef $results/${design}_merged.lef
write_abstract_lef -bloat_factor 0 $results/${design}_exact.lef

# Return the lines of one layer's obstructions, and the file without them
proc obstruction_lines {path layer} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set current ""
  set kept {}
  set taken {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set current ""
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set current $name
    }
    if {$inside && $current eq $layer} {
      lappend taken $line
    } else {
      lappend kept $line
    }
  }
  return [list $kept $taken]
}

# Splice the exact shapes of the NoC layer into the merged abstract
lassign [obstruction_lines $results/${design}_merged.lef $noc_layer] merged unused
lassign [obstruction_lines $results/${design}_exact.lef $noc_layer] unused exact
set spliced {}
set in_obstructions 0
foreach line $merged {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    lappend spliced {*}$exact
    set in_obstructions 0
  }
  lappend spliced $line
}
set file [open $results/$design.lef w]
puts -nonewline $file [join $spliced "\n"]
close $file
file delete $results/${design}_merged.lef $results/${design}_exact.lef
puts "views: wrote $results/$design.lef, [llength $exact] lines of exact $noc_layer shapes"
