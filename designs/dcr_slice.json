{
  "top": "dcr_slice",
  "files": [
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
    "rtl/slice/dcr_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "slice_tb",
    "files": [
      "rtl/mem/fakeram7_64x256.sv",
      "rtl/mem/fakeram7_256x32.sv",
      "rtl/mem/fakeram_256x64.sv",
      "tb/model/dcr_model_pkg.sv",
      "tb/slice/slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=kinds +seed=1",
      "+test=kinds +seed=2",
      "+test=partial",
      "+test=empty",
      "+test=window +seed=1",
      "+test=credits +seed=1",
      "+test=errors +seed=1",
      "+test=reserved",
      "+test=reset +seed=1",
      "+test=queues +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/model/dcr_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/dcr_slice.func.sdc", "constraints/dcr_slice.shift.sdc"]},
  "goal": {"figure": "bench_tile_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
