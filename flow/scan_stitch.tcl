# Scan chain stitching

# Sort the scan flops into clock domains
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  dict lappend domains $clock $inst
  dict set flops $inst $clock
}

# Mark the first stages of synchronizers: flops fed straight from a port or from another domain
set first_stages {}
dict for {inst clock} $flops {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    dict set first_stages $inst 1
  } elseif {$kind eq "cell" && [dict exists $flops $source] && [dict get $flops $source] ne $clock} {
    dict set first_stages $inst 1
  }
}

# Check that the chains planned for each domain add up and cover every domain
if {[tcl::mathop::+ {*}[dict values $scan_chains]] != $scan_chain_count} {
  error "scan: the chains of scan_chains do not add up to $scan_chain_count"
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: no chains planned for the flops on $clock"
  }
}
set total [dict size $flops]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the flops behind one clock gate at their centre, so that each chain passes
# them in one run. Shift paths inside such a run see no clock skew and need no hold
# buffers.
set gate_groups {}
dict for {inst clock} $flops {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend gate_groups [$net getName] $inst
    }
  }
}
set group_center {}
dict for {name members} $gate_groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
    dict set group_center $inst {}
  }
  set count [llength $members]
  foreach inst $members {
    dict set group_center $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
puts "scan: [dict size $gate_groups] groups behind clock gates kept together on their chains"

# Order each domain's flops by location: cut it into vertical slices, one a chain,
# and run each chain up the left half of its slice and down the right half
set chains {}
dict for {clock count} $scan_chains {
  set located {}
  if {![dict exists $domains $clock]} {
    error "scan: no flops on $clock"
  }
  foreach inst [dict get $domains $clock] {
    if {[dict exists $group_center $inst]} {
      lassign [dict get $group_center $inst] x y
    } else {
      lassign [center $inst] x y
    }
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set size [expr {double([llength $located]) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $located [expr {round($slice * $size)}] [expr {round(($slice + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -index 2 -decreasing [lrange $members $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }

    # Move a synchronizer's first stage away from the end of the chain
    set keep [expr {[llength $order] - 1}]
    while {$keep > 0 && [dict exists $first_stages [lindex $order $keep]]} {
      incr keep -1
    }
    if {[dict exists $first_stages [lindex $order $keep]]} {
      error "scan: every flop of a $clock chain is a synchronizer's first stage"
    }
    set keeper [lindex $order $keep]
    set order [lreplace $order $keep $keep]
    lappend order $keeper
    lappend chains [list $clock $order]
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Connect the chains from scan_in to scan_out, and drop the ties on scan_out
set report [open $results/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no scan_in or scan_out port for chain $index"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  puts $report "$index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "scan: chain $index on $clock, [llength $order] flops"
  incr index
}
close $report
puts "scan: stitched $total flops into $index chains, [dict size $first_stages] synchronizer first stages kept off the chain ends"
