# Mebsuta-CRA sign-off limits: the specification's targets for the block level
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x28 = 1.0

[timing]
max_delay_ns = 1.0

# Clocks in functional mode: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift: every domain runs from the scan clock at the clk_core port
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in functional mode, counted from the mean clock arrival at the port registers
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "div_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency, from FIGURE lines of the testbench
[[goal]]
figure = "bench_sustained_permille"
min = 1000

[[goal]]
figure = "bench_max_drain_4k_cycles"
max = 128

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 14

# Outline: 3:2 at 53% starting utilization, from the synthesized cells of the
# frozen RTL with scan flops and the nine macros (die 47,396.6 um2 in run
# flow-6e3c803); the bounds take row rounding and a reasoned RTL change,
# not a larger or a denser outline
[[goal]]
figure = "die_area_um2"
min = 46800
max = 48000
