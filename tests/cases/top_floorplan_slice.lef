VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dcr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 155.682 BY 204.12 ;
END dcr_slice

END LIBRARY
