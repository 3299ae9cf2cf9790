kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_64x64 = 0.8

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = ["ingress*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_lines_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 110200
