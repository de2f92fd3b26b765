kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_128x64 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 17750
