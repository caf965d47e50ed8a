rtl/mem/fakeram7_256x32.sv
rtl/mem/fakeram_256x64.sv
rtl/mem/fakeram7_64x256.sv
rtl/slice/dcr_slice_fifo.sv
rtl/slice/dcr_sram_256x32.sv
rtl/slice/dcr_sram_256x64.sv
rtl/slice/dcr_sram_64x256.sv
rtl/slice/dcr_link_input.sv
rtl/slice/dcr_meta_issue.sv
rtl/slice/dcr_meta_track.sv
rtl/slice/dcr_meta_publish.sv
rtl/slice/dcr_metadata.sv
rtl/slice/dcr_link_output.sv
rtl/slice/dcr_plane_decoder.sv
rtl/slice/dcr_sizer.sv
rtl/slice/dcr_predictor.sv
rtl/slice/dcr_staging.sv
rtl/slice/dcr_packer.sv
rtl/slice/dcr_convert.sv
rtl/slice/dcr_slice.sv
tb/slice_unit/tb_slice_unit.sv
