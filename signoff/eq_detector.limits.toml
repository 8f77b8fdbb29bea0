kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# CLOCKS
[[timing.clock]]
name = ["clk_ch"]
modes = ["func", "shift", "capture"]
period_ns = 12.195
uncertainty_ns = [0.05, 0.366]

[[timing.clock]]
name = ["clk_sys"]
modes = ["func", "shift", "capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = ["adc_*"]
modes = ["func", "capture"]
input_ns = [0.4, 4.4]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# GOALS
[[goal]]
figure = "macro_area_um2"
min = 1897900

[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 56

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline frozen with the RTL: 45% starting utilization, twice as wide as tall
# (3,162.56 x 1,581.28 um die)
[[goal]]
figure = "die_area_um2"
max = 5001000
