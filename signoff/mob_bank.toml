include = "signoff/mob_bank.limits.toml"
design = "designs/mob_bank.json"

[files]
synth = "build/mob_bank/results/asap7/mob_bank/base/1_2_yosys.v"
odb = "build/mob_bank/results/asap7/mob_bank/base/6_final.odb"
gds = "build/mob_bank/results/asap7/mob_bank/base/6_final.gds"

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

# Bank port budgets: the top's side of each spine path takes 65% of the period
# on setup; on hold the top holds its data 20 ps and the bank gives 20 ps back.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.722]
output_ns = [-0.020, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"
