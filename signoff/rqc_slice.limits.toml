kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.2

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[goal]]
figure = "die_area_um2"
max = 14200
