# Tomatillo-BM: limits from the specification (SS 0.63 V 100 C with OCV, hold also at FF)
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.176            # a crossing or asynchronous input settles within one core period

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                 # 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budgets by interface
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "deq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]           # half the shift period for the tester

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Analysis power of the macros
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_256x34 = 1.0

# Sustained rate and descriptor latency
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_descriptor_latency_cycles"
max = 8

# Outline at the starting utilization of 50%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 103000
