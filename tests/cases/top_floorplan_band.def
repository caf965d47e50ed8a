# Bad input for scripts/check_top_floorplan.tcl: the outline of release 1.0
# and 1.0.1 (run R14), with a 44 um band across the south edge, the slices
# above it and ports spread over a 280 um field under the band.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 441774 462780 ) ;

ROW ROW_0 asap7sc7p5t 2700 2700 FS DO 8081 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 459810 N DO 8081 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_slice_sw dcr_slice + FIXED ( 2700 46656 ) FN ;
- u_slice_nw dcr_slice + FIXED ( 2700 255936 ) FN ;
- u_slice_se dcr_slice + FIXED ( 283392 46656 ) N ;
- u_slice_ne dcr_slice + FIXED ( 283392 255936 ) N ;
END COMPONENTS

PINS 3 ;
- m0_axi_awvalid + NET m0_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 90024 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 220896 0 ) N ;
- m1_axi_awvalid + NET m1_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 351744 0 ) N ;
END PINS

NETS 3 ;
- m0_axi_awvalid ( PIN m0_axi_awvalid ) ;
- clk ( PIN clk ) ;
- m1_axi_awvalid ( PIN m1_axi_awvalid ) ;
END NETS

END DESIGN
