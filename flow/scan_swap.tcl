# Scan flop swap

# Replace each plain flop by the scan flop of the same drive and threshold.
# The scan flop has two more pins, so the cell is made anew under the old
# name rather than swapped in place.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster [format $scan_flop_twin $drive $vt]]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops"

# Open every clock gate in shift. Synthesis ties the test enable of the gates it
# infers low, so each is moved onto scan_en and the tie cells left without a load go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr ties
  }
}
puts "scan: $gates clock gates on scan_en, $ties unloaded tie cells removed"

# Stop if any flop without a scan twin is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] ([$master getName]) has no scan flop"
  }
}
