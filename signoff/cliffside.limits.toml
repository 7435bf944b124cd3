kind = "block"
kit = "asap7"

# twice the planned 50,000 logic cells
cells = 100000

[limits]
ir_drop_pct = 2.5

# seven-metal stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power estimates for static ir drop
[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# shot input from the decompression block
[[timing.port]]
name = "shot_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# shot output to the blanker serializer fifo
[[timing.port]]
name = "shot_out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# one kernel term per lane per cycle at 24 neighbors or more
[[goal]]
figure = "bench_neighbors_per_shot"
min = 24.0

[[goal]]
figure = "lane_cycles_per_term"
value = "bench_cycles_per_shot * bench_lanes / (3.0 * bench_neighbors_per_shot)"
max = 1.0

# outline fixed at rtl freeze: 52% utilization at about 3:2
[[goal]]
figure = "die_area_um2"
max = 64264.0
