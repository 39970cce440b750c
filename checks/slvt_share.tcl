# SLVT share of the standard cells

set limit 0.28

# Read the kit and the final design
set def $::env(CHECK_DEF)
if {![file readable $def]} {
  puts "slvt_share: FAIL, cannot read $def"
  exit 1
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "slvt_share: reading $def"
read_def $def
set block [ord::get_db_block]

# Count the cells by threshold voltage
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) are left out. The flow adds them
# to fill rows and wells, so they follow the free area rather than the logic, and counting them would
# dilute the share. Macros are no standard cells.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict set unknown [$master getName] 1
    continue
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt_share: [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT cells"
puts "slvt_share: $physical fill, decap and tap cells and $macros macros left out"

# Judge the share
if {[dict size $unknown] > 0} {
  puts "slvt_share: FAIL, masters of no known threshold voltage: [dict keys $unknown]"
  exit 1
}
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cells in $def"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
set figures [format "SLVT %d of %d cells, %.1f %% (limit %.0f %%)" [dict get $counts SL] $total [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  puts "slvt_share: FAIL, $figures"
  exit 1
}
puts "slvt_share: PASS, $figures"
exit 0
