VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dcr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.0 BY 183.0 ;
END dcr_slice

END LIBRARY
