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
  PIN hit_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.00 39.28 20.20 40.00 ;
    END
  END hit_ready
  OBS
    LAYER Metal2 ;
     RECT  0.000 0.000 40.000 38.980 ;
     RECT  0.000 38.980 9.700 40.630 ;
     RECT  10.500 38.980 40.000 40.630 ;
  END
END clu_engine

END LIBRARY
