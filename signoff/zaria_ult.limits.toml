# Zaria-ULT sign-off limits, from the block implementation specification

kind = "block"
kit = "asap7"
cells = 80000                       # planned size; sign-off bounds the synthesized netlist at 1.5 times it

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the top's power
top_supply_layer = "M9"

[power.macro_mw]                    # analysis power per SRAM
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 1.5

# Clocks: setup uncertainty 3% of each period, hold 8 ps

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.02082]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.0417
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in the functional mode

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Latency from a symbol's last tone in to its first corrected tone out, without backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# Throughput: a full symbol in 2,048/L cycles, L = 2
[[goal]]
figure = "bench_max_symbol_cycles"
max = 1024

# Outline at 60% utilization, about twice as wide as tall: 441.94 x 221.67 um die
[[goal]]
figure = "die_area_um2"
max = 98000
