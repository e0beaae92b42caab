# VIEWS OF ONE CORNER
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# PARASITICS
# The SDC is read after the extracted parasitics, because its port budgets
# are measured from the registers' clock arrival once the tree is built.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set ::env(VIEWS_WITHOUT_DRIVER) 1
read_sdc $::env(VIEW_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# VIEWS
# The source latency belongs to the level above.
set_clock_latency -source 0 [all_clocks]
# The mean clock arrival at the registers from the clock pin, in ps, which
# the budget views count the port budgets from (flow/scripts/budget_views.py).
# Before the tree the clock is ideal and the mean is 0.
if {[info exists ::env(VIEW_MEAN)]} {
  set file [open $::env(VIEW_MEAN) w]
  puts $file [format %.3f [mean_clock_arrival clk]]
  close $file
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
