# Andalusite-DCR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Functional ports
[[timing.port]]
name = ["m0_axi_*", "m1_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bar_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_clk_phase"]
modes = ["func"]
output_ns = [0.0, 0.320]
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan shift ports
[[timing.port]]
name = ["scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 31.5

# Outline of the assembled top, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 204500
