VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vmap_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 224.154 BY 129.06 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 112.000 128.900 112.100 129.060 ;
    END
  END clk
END vmap_slice

END LIBRARY
