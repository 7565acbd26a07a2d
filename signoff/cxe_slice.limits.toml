kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_256x34 = 1.0
fakeram7_64x256 = 1.0

[[timing.clock]]
name = "clk_eng"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]
