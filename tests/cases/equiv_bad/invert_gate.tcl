#!/usr/bin/env tclsh
# Inverted gate check

cd [file join [file dirname [info script]] .. .. ..]
set netlist build/equiv/detail_place/txbuf.v
set faulty_dir build/equiv/bad
set and_cell AND2x2_ASAP7_75t_R
set nand_cell NAND2x1_ASAP7_75t_R

# Read the placed netlist that make equiv wrote
if {![file exists $netlist]} {
  puts "equiv_bad: no $netlist, run make equiv first"
  exit 1
}
set file [open $netlist]
set text [read $file]
close $file

# Swap the first AND2 for a NAND2, which has the same pins, so its output is inverted
if {![regexp -indices -line "^\\s*($and_cell)\\s+(\\S+)" $text -> cell name]} {
  puts "equiv_bad: no $and_cell in $netlist"
  exit 1
}
set instance [string range $text {*}$name]
set text [string replace $text {*}$cell $nand_cell]
file mkdir $faulty_dir
set file [open $faulty_dir/txbuf.v w]
puts -nonewline $file $text
close $file
puts "equiv_bad: $instance is now $nand_cell in $faulty_dir/txbuf.v"

# Run the check on the faulty copy, which must fail
set report $faulty_dir/run/out/report.json
file delete $report
puts "equiv_bad: running make equiv on the faulty copy"
set failed [catch {
  exec make equiv EQUIV_NETLIST=$faulty_dir/txbuf.v EQUIV_RUN=$faulty_dir/run >@ stdout 2>@ stderr
}]
if {!$failed} {
  puts "equiv_bad: FAIL, the check passed a netlist with an inverted gate"
  exit 1
}

# Require a verdict, so that a crash or a missing input does not count
if {![file exists $report]} {
  puts "equiv_bad: FAIL, the check stopped before a verdict"
  exit 1
}
set file [open $report]
regexp {"verdict":\s*"([A-Z_-]+)"} [read $file] -> verdict
close $file
if {![info exists verdict] || $verdict eq "EQUIVALENT"} {
  puts "equiv_bad: FAIL, no verdict of a difference in $report"
  exit 1
}
puts "equiv_bad: PASS, make equiv failed with the verdict $verdict"
