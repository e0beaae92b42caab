# THE BANK'S SIDE OF ITS PORT BUDGETS
# One sta session a corner on the bank's sign-off layout with its functional
# SDC: the worst slack of the paths that start at each budget group's input
# ports and of those that end at its output ports, setup and hold. Run by
# make bank-side (flow/mob_bank.mk) for the table of doc/budgets.rst,
# section *The bank's side*. BANK_SIDE_CORNER, BANK_SIDE_LIBS,
# BANK_SIDE_NETLIST, BANK_SIDE_SPEF, BANK_SIDE_SDC and BANK_SIDE_BUDGETS come
# from make. A missing input, a group without ports or a slack that cannot be
# read stops the session with an error.
foreach name {BANK_SIDE_NETLIST BANK_SIDE_SPEF BANK_SIDE_SDC BANK_SIDE_BUDGETS} {
  if {![file readable $::env($name)]} {
    error "missing input $::env($name)"
  }
}
foreach lib $::env(BANK_SIDE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BANK_SIDE_NETLIST)
link_design mob_bank
read_spef $::env(BANK_SIDE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SIDE_SDC)

source $::env(BANK_SIDE_BUDGETS)
proc worst {min_max args} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    error "no slack for $args"
  }
  return [format "%+.1f" $slack]
}
foreach row $bank_port_budgets {
  lassign $row group direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "group $group has no ports"
  }
  if {$direction eq "input"} {
    puts [format "BANK SIDE %s %s input setup %s hold %s" $::env(BANK_SIDE_CORNER) $group \
      [worst max -from $ports] [worst min -from $ports]]
  } else {
    puts [format "BANK SIDE %s %s output setup %s hold %s" $::env(BANK_SIDE_CORNER) $group \
      [worst max -to $ports] [worst min -to $ports]]
  }
}
