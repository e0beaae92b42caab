# 32-SRAM derivative: the partition at four ways, 32 sets by four ways,
# one 32x46 two-port SRAM per way.
kind = "block"
kit = "asap7"
cells = 44000   # twice the estimate of 22,000 cells a partition

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeregfile_32x46 = 3.0

# Outline at RTL freeze of the derivative: 54% bank utilization
[[goal]]
figure = "die_area_um2"
max = 7416.0
