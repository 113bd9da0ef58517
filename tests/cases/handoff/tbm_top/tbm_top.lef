VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tbm_slice
  CLASS BLOCK ;
  SIZE 196.398 BY 113.67 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 113.07 98.472 113.67 ;
    END
  END clk
END tbm_slice
END LIBRARY
