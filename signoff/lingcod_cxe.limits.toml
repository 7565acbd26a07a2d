kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
cxe_pll = 4.0

[[timing.clock]]
name = "clk_eng"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ref"
modes = ["func", "bypass"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "host_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "net_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "send_merge_rate"
value = "bench_send_records_per_kcycle * 4 / bench_adder_lanes"
min = 495

[[goal]]
figure = "recv_merge_rate"
value = "bench_recv_records_per_kcycle * 4 / bench_adder_lanes"
min = 495

[[goal]]
figure = "same_key_merge_rate"
value = "bench_same_key_records_per_kcycle * 4 / bench_adder_lanes"
min = 247
