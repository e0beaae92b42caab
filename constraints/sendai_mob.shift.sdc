# CLOCKS
# Both clock ports carry the same 100 MHz scan clock, so the two clocks are
# kept related and every path between them is timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
# Shift holds scan_en at 1 and both resets released. test_mode is 1 on the
# tester but stays free here: an ICG whose SE is held at 1 passes no rising
# edge in OpenSTA, which would leave every gated register untimed. Both its
# values are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM inside each bank has only a typical view, so it takes twice the
# cell derate. Its Liberty is loaded only where the banks are timed flat.
set sram_cells [get_lib_cells -quiet */fakeregfile_32x46]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS
# The tester drives and samples the chains at 40% of the scan period. Chain
# 53 is the top's pclk chain, every other chain runs on clk.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set scan_budget 4000

set core_chains {}
for {set chain 0} {$chain < 53} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[53]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[53]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[53]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[53]}]

# test_mode is static on the tester. Left free, it takes the scan budget.
set_input_delay {*}$core_outside -max $scan_budget [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]

# FUNCTIONAL PORTS
# The other ports are held by the tester during shift. They take the same
# budget, so that no port is left unconstrained in this mode.
set core_inputs [get_ports {ld_valid[*] ld_line[*] ld_index[*] l1d_req_ready l1d_resp_valid l1d_resp_data[*] ret_valid ret_epoch ret_count[*] ret_index[*] ret_recheck[*] ret_addr[*] ret_data[*] flush_valid flush_index[*] flush_count[*] l2_valid l2_line[*]}]
set core_outputs [get_ports {ld_ready ld_reply_valid[*] ld_reply_accept[*] ld_reply_index[*] l1d_req_valid l1d_req_addr[*] ret_ready ret_resp_valid ret_resp_cancel ret_resp_retired[*] ret_resp_stop ret_replay_valid ret_replay_squash ret_replay_index[*] l2_ready}]
set_input_delay {*}$core_outside -max $scan_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $scan_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $scan_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
