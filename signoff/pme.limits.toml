# Eunice-PME: the specification's limits for the block (level pme)

kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0               # static, per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[timing]
max_delay_ns = 1.0              # longest bound on a crossing or an asynchronous input

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# scan shift: every port that the shift constraints time
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# outside drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_64x21 = 0.4

# throughput, latency and pass-through timing, from the bench's FIGURE lines
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 1980

[[goal]]
figure = "bench_floor_bytes_per_kcycle"
min = 250

[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2
