VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rast
  FOREIGN rast 0 0 ;
  CLASS BLOCK ;
  SIZE 226.8 BY 113.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
        RECT  24.48 0 24.504 0.24 ;
    END
  END clk
END rast

END LIBRARY
