VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tile_column
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 236 BY 152 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.000 151.916 100.024 152.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.008 151.916 101.032 152.000 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 236 152 ;
  END
END tile_column

END LIBRARY
