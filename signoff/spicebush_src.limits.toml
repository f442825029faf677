# Spicebush-SRC: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_32x46 = 0.6

# clocks by mode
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

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# interface budgets in functional mode
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "isp_in_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "isp_out_*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_fill_throughput_pct"
min = 85.0

[[goal]]
figure = "bench_nofill_throughput_pct"
min = 99.9

# outline, fixed at RTL freeze: die 202.50 x 128.25 um around a core of
# 198.18 x 123.93 um (1.60:1 at 53% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 25970.0
max = 25971.0
