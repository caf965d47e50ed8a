VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dcr_top
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10 0 10.024 0.084 ;
    END
  END clk
END dcr_top

END LIBRARY
