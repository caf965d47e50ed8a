{
  "top": "dcr_top",
  "files": [
    "rtl/common/dcr_clock_gate.sv",
    "rtl/common/dcr_reset_sync.sv",
    "rtl/slice/dcr_slice_fifo.sv",
    "rtl/slice/dcr_sram_256x32.sv",
    "rtl/slice/dcr_sram_256x64.sv",
    "rtl/slice/dcr_sram_64x256.sv",
    "rtl/slice/dcr_link_input.sv",
    "rtl/slice/dcr_meta_issue.sv",
    "rtl/slice/dcr_meta_track.sv",
    "rtl/slice/dcr_meta_publish.sv",
    "rtl/slice/dcr_metadata.sv",
    "rtl/slice/dcr_plane_decoder.sv",
    "rtl/slice/dcr_staging.sv",
    "rtl/slice/dcr_sizer.sv",
    "rtl/slice/dcr_predictor.sv",
    "rtl/slice/dcr_packer.sv",
    "rtl/slice/dcr_convert.sv",
    "rtl/slice/dcr_link_output.sv",
    "rtl/slice/dcr_slice.sv",
    "rtl/top/dcr_check.sv",
    "rtl/top/dcr_clocks.sv",
    "rtl/top/dcr_dealer.sv",
    "rtl/top/dcr_delay.sv",
    "rtl/top/dcr_fifo.sv",
    "rtl/top/dcr_link.sv",
    "rtl/top/dcr_pipe.sv",
    "rtl/top/dcr_port.sv",
    "rtl/top/dcr_queue.sv",
    "rtl/top/dcr_regs.sv",
    "rtl/top/dcr_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "top_tb",
    "files": [
      "rtl/mem/fakeram7_256x32.sv",
      "rtl/mem/fakeram7_64x256.sv",
      "rtl/mem/fakeram_256x64.sv",
      "tb/model/dcr_model_pkg.sv",
      "tb/top/dcr_top_tb_pkg.sv",
      "tb/top/dcr_tb_axi_memory.sv",
      "tb/top/top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=ranges",
      "+test=large",
      "+test=errors",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=descriptors",
      "+test=backpressure +seed=3",
      "+test=bursts_waiting",
      "+test=error_then_empty",
      "+test=reset_cfg_edges +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/dcr_model_pkg.sv",
  "macros": ["dcr_slice", "fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/dcr_top.func.sdc", "constraints/dcr_top.shift.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
