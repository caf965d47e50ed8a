rtl/mem/fakeram7_64x256.sv
rtl/slice/dcr_sram_64x256.sv
rtl/slice/dcr_predictor.sv
rtl/slice/dcr_plane_decoder.sv
rtl/slice/dcr_sizer.sv
rtl/slice/dcr_staging.sv
rtl/slice/dcr_packer.sv
rtl/slice/dcr_convert.sv
