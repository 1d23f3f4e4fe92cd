kind = "block"
kit = "sky130hd"
cells = 74000                         # twice the planned 37,000 at 48 links

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "rx_fclk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "tx_fclk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = "acc_valid"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "acc_data*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "acc_ready"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "throttle"
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.6, 4.6375]          # valid 1.6 ns either side of each edge
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_frame"
modes = ["func"]
input_ns = [1.6, 4.6375]
both_edges = true
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.4, -0.4]           # 0.4 ns either side of the falling edge of tx_fclk
against = "pin"

[[timing.port]]
name = "tx_frame"
modes = ["func"]
output_ns = [0.4, -0.4]
against = "pin"

[[goal]]
figure = "bench_cycles_per_accept"
max = 6.0

[[goal]]
figure = "bench_accept_latency_cycles"
max = 6.0

[[goal]]
figure = "die_area_um2"
max = 5950000                         # the L at 46 % starting utilization with 48 links and eight SRAMs, notch 14 % of the box
