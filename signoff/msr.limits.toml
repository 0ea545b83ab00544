kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# OUTLINE
# The 1.6:1 outline at 52% utilization, fixed at RTL freeze: 2,612.00 x 1,632.50 um.
[[goal]]
figure = "die_area_um2"
max = 4270000
