kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_h*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_irq"
modes = ["func"]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[goal]]
figure = "bench_tones_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 52

# Outline fixed at RTL freeze (4d0947e): die 2,250.32 x 1,701.96 um
[[goal]]
figure = "die_area_um2"
min = 3829000
max = 3831000
