# Power recovery by unit

# Recover power one unit at a time, each call on the fan-in of one unit's registers with
# every other cell held. Over the whole design the recovery keeps or takes back all its
# changes at once (run r33).
proc unit_cone {pattern} {
  set free {}
  set queue {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set free [$inst getName] 1
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $free $name] || [[$source getMaster] isSequential] || [[$source getMaster] isBlock]
          || [string match ICG* [[$source getMaster] getName]]} {
        continue
      }
      dict set free $name 1
      lappend queue $source
    }
  }
  return $free
}

proc recover_by_unit {units} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set kept [$inst getName] 1
    }
  }
  set total 0
  foreach unit $units {
    set free [unit_cone $unit]
    set masters {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      dict set masters $name [[$inst getMaster] getName]
      if {![dict exists $kept $name]} {
        $inst setDoNotTouch [expr {![dict exists $free $name]}]
      }
    }
    repair_timing -recover_power $::recover_power_percent -setup_margin $::recover_setup_margin
    set changed 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
      }
    }
    incr total $changed
    puts "recover: power recovered on $unit, [dict size $free] cells free, $changed changed"
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $kept [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  puts "recover: power recovered unit by unit, $total cells changed"
}
