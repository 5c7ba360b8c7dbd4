# Sandgrouse-IFU, the specification's limits.
kind = "block"
kit = "asap7"

# Twice the 50,000-cell estimate: a ceiling, since synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_64x256 = 2.5

# Clocks: 880 MHz in functional mode, 100 MHz scan shift, on the one clock port.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.136
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, as shares of the period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["dec_redirect_*"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["dp_*", "dec_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Sustained throughput, from the workload run's FIGURE lines.
[[goal]]
figure = "bench_fetch_rate"
min = 0.995

[[goal]]
figure = "bench_desc_rate"
min = 0.495

[[goal]]
figure = "bench_load_rate"
min = 1.99

[[goal]]
figure = "bench_store_rate"
min = 0.995

# Outline fixed at RTL freeze: 54% utilization at 1.2 to 1 gives a core of 215.838 x 179.820 um
# and a die of 220.158 x 184.140 um.
[[goal]]
figure = "die_area_um2"
max = 40540
