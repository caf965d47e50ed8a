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

# Fixed fields of the ports
[[allow]]
what = "constant_output"
names = ["m0_axi_arburst", "m0_axi_arcache", "m0_axi_arlock", "m0_axi_arprot", "m0_axi_arsize", "m0_axi_awburst", "m0_axi_awcache", "m0_axi_awlock", "m0_axi_awprot", "m0_axi_awsize", "m1_axi_arburst", "m1_axi_arcache", "m1_axi_arlock", "m1_axi_arprot", "m1_axi_arsize", "m1_axi_awburst", "m1_axi_awcache", "m1_axi_awlock", "m1_axi_awprot", "m1_axi_awsize"]
reason = "every burst is an incrementing burst of 32-byte beats, normal non-cacheable bufferable, unprivileged, secure, data, without lock"

[[allow]]
what = "constant_output"
names = ["m0_axi_arid[1]", "m0_axi_arid[2]", "m0_axi_arid[3]", "m0_axi_arlen[4]", "m0_axi_arlen[5]", "m0_axi_arlen[6]", "m0_axi_arlen[7]", "m0_axi_awid[1]", "m0_axi_awid[2]", "m0_axi_awid[3]", "m0_axi_awlen[4]", "m0_axi_awlen[5]", "m0_axi_awlen[6]", "m0_axi_awlen[7]", "m1_axi_arid[1]", "m1_axi_arid[2]", "m1_axi_arid[3]", "m1_axi_arlen[4]", "m1_axi_arlen[5]", "m1_axi_arlen[6]", "m1_axi_arlen[7]", "m1_axi_awid[1]", "m1_axi_awid[2]", "m1_axi_awid[3]", "m1_axi_awlen[4]", "m1_axi_awlen[5]", "m1_axi_awlen[6]", "m1_axi_awlen[7]"]
reason = "the two transaction IDs differ in bit 0 only, and bursts are 16 beats at most"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY; an unmapped address reads as zero and ignores writes"

[[allow]]
what = "unread_input"
names = ["bar_cmd_data[18]", "bar_cmd_data[19]", "bar_cmd_data[20]", "bar_cmd_data[21]", "bar_cmd_data[22]", "bar_cmd_data[23]", "bar_cmd_data[24]", "bar_cmd_data[25]", "bar_cmd_data[26]", "bar_cmd_data[27]", "bar_cmd_data[28]", "bar_cmd_data[29]", "bar_cmd_data[30]", "bar_cmd_data[31]", "bar_cmd_data[56]", "bar_cmd_data[57]", "bar_cmd_data[58]", "bar_cmd_data[59]", "bar_cmd_data[60]", "bar_cmd_data[61]", "bar_cmd_data[62]", "bar_cmd_data[63]", "bar_cmd_data[88]", "bar_cmd_data[89]", "bar_cmd_data[90]", "bar_cmd_data[91]", "bar_cmd_data[92]", "bar_cmd_data[93]", "bar_cmd_data[94]", "bar_cmd_data[95]", "bar_cmd_data[96]", "bar_cmd_data[97]", "bar_cmd_data[98]", "bar_cmd_data[99]", "bar_cmd_data[100]", "bar_cmd_data[101]", "bar_cmd_data[102]", "bar_cmd_data[103]", "bar_cmd_data[104]", "bar_cmd_data[105]", "bar_cmd_data[106]", "bar_cmd_data[107]", "bar_cmd_data[108]", "bar_cmd_data[109]", "bar_cmd_data[110]", "bar_cmd_data[111]", "bar_cmd_data[112]", "bar_cmd_data[113]", "bar_cmd_data[114]", "bar_cmd_data[115]", "bar_cmd_data[116]", "bar_cmd_data[117]", "bar_cmd_data[118]", "bar_cmd_data[119]", "bar_cmd_data[120]", "bar_cmd_data[121]", "bar_cmd_data[122]", "bar_cmd_data[123]", "bar_cmd_data[124]", "bar_cmd_data[125]", "bar_cmd_data[126]", "bar_cmd_data[127]"]
reason = "reserved fields of the command word"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks.u_cfg_reset_core.stages", "u_clocks.u_cfg_reset_gate.stages"]
modes = ["func"]
reason = "cfg_rst_n is asserted at any time and released through synchronizers of three stages on clk and two on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.g_port_reset[*].u_port_reset.stages", "u_clocks.u_command_reset.stages", "u_clocks.u_core_reset.stages", "u_clocks.u_done_reset.stages"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through two-stage synchronizers on clk"

# Each fault puts back one cause of a fault seen at the ports, and the top
# bench must catch it
[[fault]]
patch = "tests/faults/burst_queue_extra_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tracker_error_on_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/command_ready_async.patch"
fails = "bench"
