# CLOCK
# The scan clock shifts on the functional clock port.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SHIFT MODE
# Every scan flop takes SI. test_mode is 1 on the tester but stays free here:
# an ICG whose SE is held at 1 passes no rising edge in OpenSTA, which would
# leave every gated register and SRAM untimed. Both its values are timed.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# One table gives every port group's share (doc/budgets.rst). In shift the
# top keeps 65% of the scan period, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget_table [file join [file dirname [info script]] mob_bank.budgets.tcl]
# The flow reads a copy of this file in its results folder.
if {![file exists $budget_table]} {
  set budget_table [file join $::env(BANK_CONSTRAINTS) mob_bank.budgets.tcl]
}
source $budget_table

foreach budget $bank_port_budgets {
  lassign $budget group direction patterns func_share shift_share hold modes
  if {$modes ni {both shift}} {
    continue
  }
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $shift_share $ports
    set_input_delay {*}$outside -min $hold $ports
  } else {
    set_output_delay {*}$outside -max $shift_share $ports
    set_output_delay {*}$outside -min [expr {-$hold}] $ports
  }
}
