VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clu_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 800.000 BY 1600.000 ;
  PIN hit_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.900 1599.000 20.100 1600.000 ;
    END
  END hit_data[0]
  PIN rec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 779.900 1599.000 780.100 1600.000 ;
    END
  END rec_data[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 399.900 0.000 400.100 1.000 ;
    END
  END scan_out[0]
END clu_engine

END LIBRARY
