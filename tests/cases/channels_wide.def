# Bad input for scripts/check_channels.tcl: a west channel of 15 um and the
# north-east slice mirrored like a west one
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410000 440000 ) ;

COMPONENTS 4 ;
- u_slice_sw dcr_slice + FIXED ( 2700 46700 ) FN ;
- u_slice_nw dcr_slice + FIXED ( 2700 244700 ) FN ;
- u_slice_se dcr_slice + FIXED ( 267300 46700 ) N ;
- u_slice_ne dcr_slice + FIXED ( 267300 234700 ) FN ;
END COMPONENTS

END DESIGN
