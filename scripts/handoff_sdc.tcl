set design $::env(SDC_DESIGN)
set label "$design $::env(SDC_MODE)"

# RESOLVED SDC
# The committed SDC measures its port budgets from the registers' mean clock
# arrival with a helper of the sign-off installation. Read on the routed
# netlist, each budget names its reference register pin, so the SDC written
# here needs neither the helper nor any Tcl beyond the standard commands.
# Without SDC_SOURCE, the file SDC_OUT is only checked.
if {[info exists ::env(SDC_SOURCE)]} {
  foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(SDC_NETLIST)
  link_design -no_black_boxes $design
  read_spef $::env(SDC_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SOURCE)
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
}

# CHECK
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set failures {}
if {[regexp -line {^\s*source\s} $text] || [string first /opt/ $text] >= 0} {
  lappend failures "the SDC sources another file"
}
set budgets [regexp -all -line {^set_(input|output)_delay } $text]
set references [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
if {!$budgets} {
  lappend failures "no port budget"
}
if {$references != $budgets} {
  lappend failures "$budgets port budgets, [expr {$budgets - $references}] without a reference pin"
}
set clocks [regexp -all -line {^create_clock } $text]
if {!$clocks} {
  lappend failures "no clock"
}
puts "$label: $clocks clocks, $budgets port budgets, $references against a reference pin"
foreach failure $failures {
  puts "FAIL $label: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "HANDOFF SDC $label $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
