VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100.32 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.14 0 30.34 0.72 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.14 0.72 30.34 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 31.82 0.72 32.02 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  69.36 50.3 70.08 50.5 ;
    END
  END q
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  85.34 39.6 85.54 40.32 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  16 0 24 40 ;
        RECT  76 0 84 40 ;
    END
  END VDD
  OBS
    LAYER GatPoly ;
     RECT  0 -0.22 100.32 60.2 ;
    LAYER Metal1 ;
     RECT  0 -0.22 100.32 60.2 ;
    LAYER Metal2 ;
     RECT  0 -0.22 100.32 60.2 ;
    LAYER Metal3 ;
     RECT  0 -0.22 100.32 60.2 ;
    LAYER TopMetal1 ;
     RECT  0 -0.22 100.32 60.2 ;
    LAYER TopMetal2 ;
     RECT  0 -0.22 100.32 60.2 ;
  END
END block
END LIBRARY
