include = "signoff/mob_bank_w4.limits.toml"
design = "designs/mob_bank_w4.json"

[files]
synth = "build/mob_bank_w4/results/asap7/mob_bank/base/1_2_yosys.v"
odb = "build/mob_bank_w4/results/asap7/mob_bank/base/6_final.odb"
gds = "build/mob_bank_w4/results/asap7/mob_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mob_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mob_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
workload = "test=workload"

# Bank port budgets (constraints/mob_bank.budgets.tcl): the top's side of
# each spine path takes 65% of the period on setup, and more where the spine
# path is long (replies, marks, releases, chain inputs in func); on hold the
# top holds its data 20 ps and the bank gives 20 ps back.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.722]
output_ns = [-0.020, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rec_accept*"
output_ns = [-0.020, 0.850]

[[timing.port]]
name = "mark_*"
output_ns = [-0.020, 0.820]

[[timing.port]]
name = "parity_error"
output_ns = [-0.020, 0.820]

[[timing.port]]
name = "flush_*"
input_ns = [0.020, 0.850]

[[timing.port]]
name = "free_*"
input_ns = [0.020, 0.850]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.900]
