kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "pix_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.8]
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_cycles_per_pattern"
max = 2048

[[goal]]
figure = "bench_max_result_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
min = 3912163
max = 3912165
