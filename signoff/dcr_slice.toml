include = "signoff/dcr_slice.limits.toml"
design = "designs/dcr_slice.json"

[files]
synth = "build/synth/slice/dcr_slice.v"
def = "build/slice/layout/dcr_slice.def"
gds = "build/slice/layout/dcr_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcr_slice.shift.sdc"]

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, the RTL ties scan_out low"

# Link port budgets, set once from the flat timing of both routed levels
# and frozen ("Slice floorplan", Port budgets)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["in_valid", "in_kind*", "in_last", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["in_credit"]
modes = ["func"]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_valid"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_addr*", "req_len*"]
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_credit"]
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_valid"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_first", "out_last", "out_addr*", "out_len*", "out_strb*", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_credit"]
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.395]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz: the tester drives and samples every port at 25% of the period
[[timing.port]]
name = ["rst_n", "in_*", "req_*", "out_*", "rsp_*", "st_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
