VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dcr_slice
  CLASS BLOCK ;
  SIZE 155.682 BY 204.12 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 100 0.084 100.024 ;
    END
  END in_valid
  PIN in_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 101 0.084 101.024 ;
    END
  END in_credit
END dcr_slice

END LIBRARY
