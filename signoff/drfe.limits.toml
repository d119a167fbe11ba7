kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# CLOCKS
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func", "capture"]
period_ns = 8.332
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func", "capture"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["sta_time*", "sta_pps"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.98

[[goal]]
figure = "bench_loop_latency_cycles"
max = 12

[[goal]]
figure = "macro_area_um2"
min = 995900

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# OUTLINE AT RTL FREEZE
# 2,251.20 x 1,406.16 um: synthesized cells and macros at 54% of the core, 1.6:1.
[[goal]]
figure = "die_area_um2"
min = 3160000
max = 3166000
