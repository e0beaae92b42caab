# The flow reads the functional constraints with test_mode and scan_en left
# free, so that shift paths are timed and get hold repair at the clk period,
# and both nets are buffered.
set ::sendai_mob_test_free 1
source [file join $::env(TOP_CONSTRAINTS) sendai_mob.func.sdc]

# test_mode reaches apb_pready through the reset bypass. It is static in every
# mode, so this clk to pclk path exists in neither, and the crossing bound
# would otherwise leave it a required time below zero.
set_false_path -from [get_ports test_mode] -to [get_ports apb_pready]

# BANK PINS
# The bank's timing view has no slew or load limit on its pins. Spine nets
# were left unbuffered to 1,130 ps of slew at the far banks, and bank outputs
# drove up to 16.5 fF where the bank's budget assumes 4 fF. OpenSTA takes a
# load limit on a pin, but a slew limit only on the design, so the design gets
# the cells' own 320 ps, which only the bank pins lacked.
set bank_cells [get_cells -filter "ref_name == mob_bank" *]
set_max_capacitance 4 [get_pins -of_objects $bank_cells -filter "direction == output"]
set_max_transition 320 [current_design]
