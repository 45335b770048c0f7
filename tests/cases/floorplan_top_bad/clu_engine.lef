VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clu_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.000 BY 500.000 ;
  PIN hit_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.900 499.000 20.100 500.000 ;
    END
  END hit_data[0]
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 179.900 499.000 180.100 500.000 ;
    END
  END rec_data[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 99.900 0.000 100.100 1.000 ;
    END
  END scan_out[0]
END clu_engine

END LIBRARY
