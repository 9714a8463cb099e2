VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO overlap_refit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.112 BY 4.12 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.288 0.000 0.312 0.054 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 2.560 0.000 2.592 0.069 ;
    END
  END data_out
  OBS
    LAYER M5 ;
      RECT 0.000 0.100 6.112 4.120 ;
    LAYER M7 ;
      RECT 0.000 0.000 0.952 4.120 ;
      RECT 2.088 0.000 2.424 4.120 ;
      RECT 2.424 0.141 2.728 4.120 ;
      RECT 2.728 0.000 4.024 4.120 ;
      RECT 5.160 0.000 6.112 4.120 ;
  END
END overlap_refit
END LIBRARY
