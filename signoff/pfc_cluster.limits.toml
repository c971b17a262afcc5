# Topsail-PFC cluster (top level): the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                       # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.92                  # top share 2.4% at 1.25x workload power, held at 1.0x

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5   # packet bank
macro_mw.fakeram_256x64 = 0.5       # program memory

# clocks, by mode; the first entry that matches a key binds
[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 2.352

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 10.0

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 2.5

[[timing.clock]]
name = "shift_ph*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# port budgets in functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_verdict_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput: one packet per 80 cycles divided by the engine count
[[goal]]
figure = "engine_cycles_per_packet"
value = "bench_cycles_per_packet * bench_engines"
max = 80.0

# load data at the engine within 9 cycles of issue, uncontended
[[goal]]
figure = "bench_load_latency_cycles"
max = 9

# outline at RTL freeze: two rows of four tiles at their outline, three 12 um
# channels, 6 um edges and the 60 um spine between the rows
[[goal]]
figure = "die_area_um2"
max = 104000
