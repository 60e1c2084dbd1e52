VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ima
  FOREIGN ima 0 0 ;
  CLASS BLOCK ;
  SIZE 3948 BY 2642.22 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1990 0 1990.3 0.5 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
     RECT  0 0 3948 2642.22 ;
    LAYER Metal2 ;
     RECT  0 0 3948 2642.22 ;
    LAYER Metal3 ;
     RECT  0 0 3948 2642.22 ;
    LAYER Metal4 ;
     RECT  0 0 3948 2642.22 ;
    LAYER Metal5 ;
     RECT  0 0 3948 2642.22 ;
    LAYER OVERLAP ;
     RECT  0 0 3648 2642.22 ;
     RECT  3648 0 3948 2342.22 ;
  END
END ima

END LIBRARY
