include = ["signoff/sendai_mob_eco1.limits.toml", "signoff/sendai_mob.bumps.toml",
  "signoff/sendai_mob_eco1.frozen.toml"]
design = "designs/sendai_mob_eco1.json"
patience = 4

[files]
synth = "build/sendai_mob_eco1/results/asap7/sendai_mob/base/1_2_yosys.v"
odb = "build/sendai_mob_eco1/results/asap7/sendai_mob/eco1/6_final.odb"
gds = "build/sendai_mob_eco1/results/asap7/sendai_mob/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sendai_mob.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sendai_mob.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/sendai_mob_eco1/src/rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "mob_bank"
lef = "build/mob_bank/views/mob_bank.lef"
gds = "build/mob_bank/results/asap7/mob_bank/base/6_final.gds"
lib = { slow = "build/mob_bank/views/mob_bank_slow.lib", fast = "build/mob_bank/views/mob_bank_fast.lib", typical = "build/mob_bank/views/mob_bank_typical.lib" }
report = "build/signoff/mob_bank/report.json"

# PORTS BEYOND THE SPECIFICATION'S TABLE
# Scan ports in func carry the south-edge budget of the core chains; in shift
# the tester drives and samples every port at 40% of the 10 ns scan period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Neighbouring blocks stand as a BUFx4 driver and a 4 fF load on every port.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# APB INPUTS THAT THE REGISTER MAP LEAVES UNREAD
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[1]",
  "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
  "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are whole words, pprot is accepted and not used, and CTRL holds three bits of byte 0, so the other address, strobe and data bits are ignored as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_stage2_reg"]
modes = ["func"]
reason = "the core domain's released reset, read on the APB side through a two-flop mob_sync for the status register"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_handshake.request_q_reg", "u_apb_regs.u_handshake.acknowledge_q_reg"]
modes = ["func"]
reason = "the handshake's request and acknowledge levels, each through a two-flop mob_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_handshake.payload_q[*]_reg"]
to = ["u_apb_regs.ctrl_q[*]_reg", "u_apb_regs.snapshot_q[*]_reg"]
modes = ["func"]
reason = "held from the request until the acknowledge; the core side loads it only after the synchronized request level changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_q[*]_reg"]
to = ["u_apb_regs.prdata_q[*]_reg"]
modes = ["func"]
reason = "held until the next request; the APB side loads it only after the synchronized acknowledge level changes"

[power]
workload = "test=workload"

# The bump sites are written by the floorplan's bumps.tcl and kept here, so
# that the configuration reads without a build.
[[rebuilt]]
committed = "signoff/sendai_mob.bumps.toml"
built = "build/sendai_mob/bumps.toml"

# FUNCTIONAL ECO 1
# The ECO starts from the released routed top (make top-eco) and may change
# only what its plan lists (doc/plan.rst, Functional ECO 1). The exceptions
# and their reason are in the included frozen file, which make eco1 writes
# from the ECO's records.
[frozen]
start = "build/sendai_mob/results/asap7/sendai_mob/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[rebuilt]]
committed = "signoff/sendai_mob_eco1.frozen.toml"
built = "build/sendai_mob_eco1/sendai_mob_eco1.frozen.toml"

# Goals set from the plan's estimate before the first sign-off run.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 1800

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "cells_moved"
max = 30
