kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 1

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.0

[timing]
max_delay_ns = 12.5

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# PORTS

[[timing.port]]
name = "rf_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "iq_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ds_*"
modes = ["func", "shift"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 30

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# GOALS

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_retune_cycles"
max = 28

[[goal]]
figure = "die_area_um2"
max = 3000000
