# Scan netlist and chain order for the shift simulation

set def $::env(SCAN_DEF)
set build $::env(SCAN_BUILD)
if {![file readable $def]} {
  puts "scan_chains: cannot read $def"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "scan_chains: reading $def"
read_def $def
set block [ord::get_db_block]

# Write the netlist without fill, decap and tap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $build
write_verilog -remove_cells $physical $build/netlist.v
puts "scan_chains: wrote $build/netlist.v"

# Follow a scan path from a net to the next scan input or the chain's output port
# Buffers and inverters, clock inverters too, may lie on the way. It returns {kind object inversions}, or
# an empty list where the path ends, and fails where it forks.
proc next_stage {net scan_out} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getName] eq $scan_out} {
      lappend found [list port $port 0]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      foreach stage [next_stage $output $scan_out] {
        lassign $stage kind object inversions
        lappend found [list $kind $object [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
      }
    }
  }
  if {[llength $found] > 1} {
    error "the scan path forks on net [$net getName]"
  }
  return $found
}

# Trace every chain from scan_in to scan_out
source $::env(CHECK_SETTINGS)
set chains [open $build/chains.txt w]
set broken 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
    puts "scan_chains: chain $chain has no scan_in or scan_out port"
    incr broken
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set visited [dict create]
  while 1 {
    set stage [lindex [next_stage $net $scan_out] 0]
    if {$stage eq ""} {
      puts "scan_chains: chain $chain ends on net [$net getName] after $length flops"
      incr broken
      break
    }
    lassign $stage kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $visited $object]} {
      puts "scan_chains: chain $chain loops at [$object getName]"
      incr broken
      break
    }
    dict set visited $object 1
    incr length
    # The scan flops have only an inverted output
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  puts $chains "$chain $length [expr {$inversions % 2}]"
  puts "scan_chains: chain $chain, $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $chains
if {$broken > 0} {
  puts "scan_chains: $broken chains broken"
  exit 1
}
exit 0
