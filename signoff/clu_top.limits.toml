kind = "block"
kit = "sky130hd"
cells = 33000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 7.2, sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_ctrl_out"
modes = ["func"]
period_ns = 26.666
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
against = "pin"

[[goal]]
figure = "bench_row_rate_pct"
min = 100

[[goal]]
figure = "bench_record_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_max_cycles"
max = 16
