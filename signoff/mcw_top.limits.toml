kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_2048x39 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "plane*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "credit*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_rate_pct"
min = 100.0

[[goal]]
figure = "bench_plane_rate_pct"
min = 50.0

[[goal]]
figure = "bench_pick_to_beat_cycles"
max = 7

[[goal]]
figure = "bench_capacity_cells"
min = 256
max = 256

[[goal]]
figure = "die_area_um2"
max = 159000
