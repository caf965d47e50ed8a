# Andalusite-DCR slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 6.0
fakeram7_256x32 = 2.0
fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_tile_latency_cycles"
max = 32

[[goal]]
figure = "bench_tile_interval_cycles"
max = 8.0

# Outline at the specification's 63% utilization and 1.3:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 31800
