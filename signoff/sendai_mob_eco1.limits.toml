# ECO 1 on the three-way top: the limits of sendai_mob, outline included.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "l1d_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_records_per_kcycle"
min = 3000

[[goal]]
figure = "bench_invalidations_per_kcycle"
min = 1000

[[goal]]
figure = "bench_retirements_per_kcycle"
min = 4000

# Outline at RTL freeze: 2:1 die from 54% bank utilization
[[goal]]
figure = "die_area_um2"
max = 77618
