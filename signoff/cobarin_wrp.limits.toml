kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_vid"]
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_core", "clk_vid"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["fm_*"]
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_mpixel_per_s"
min = 62.2

# Outline at 45% utilization and 1.4:1, derived from the cell area of the first
# routed pass: core 3,183.7 x 2,273.9 um with a 40 um margin on each side
[[goal]]
figure = "die_area_um2"
max = 7690000
