include = ["signoff/dcr_top.limits.toml", "signoff/dcr_top.sources.toml"]
design = "designs/dcr_top.json"

[files]
synth = "build/synth/top/dcr_top.v"
def = "build/top/layout/7_eco.def"
gds = "build/top/layout/dcr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_top.shift.sdc"]

# The hardened slice, signed off at its own level on this GDS
[[macro]]
name = "dcr_slice"
lef = "build/slice/layout/dcr_slice.lef"
gds = "build/slice/layout/dcr_slice.gds"
lib = { slow = "build/slice/layout/dcr_slice_slow.lib", typical = "build/slice/layout/dcr_slice_typical.lib", fast = "build/slice/layout/dcr_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, the RTL ties the scan outputs low"

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# Scan chain ends while scan_en is low, at the shift share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*", "slice_scan_in*", "slice_scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz: the tester drives and samples every functional port at 25% of the period
[[timing.port]]
name = ["m0_axi_*", "m1_axi_*", "bar_*", "s_axil_*", "cfg_clk_phase"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
