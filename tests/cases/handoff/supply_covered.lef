VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO clu_engine
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
  PIN hit_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.00 39.28 10.20 40.00 ;
    END
  END hit_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  5.00 0.00 7.20 40.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  25.00 0.00 27.20 40.00 ;
    END
  END VSS
  OBS
    LAYER Metal2 ;
     RECT  0.000 0.000 40.000 38.980 ;
     RECT  0.000 38.980 9.700 40.000 ;
     RECT  10.500 38.980 40.000 40.000 ;
    LAYER TopMetal1 ;
     RECT  0.000 0.000 4.700 40.000 ;
     RECT  7.500 0.000 40.000 40.000 ;
  END
END clu_engine

END LIBRARY
