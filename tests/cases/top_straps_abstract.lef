VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO overlap_refit
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 12.256 BY 4.12 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 3.456 4.051 3.488 4.120 ;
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 5.824 0.000 6.368 0.032 ;
        RECT 5.824 0.000 6.368 3.568 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.752 4.088 3.296 4.120 ;
        RECT 2.752 0.000 3.296 0.032 ;
        RECT 2.752 0.000 3.296 4.120 ;
        RECT 8.896 4.088 9.440 4.120 ;
        RECT 8.896 0.000 9.440 0.032 ;
        RECT 8.896 0.000 9.440 4.120 ;
    END
  END VSS
  OBS
    LAYER M7 ;
      RECT 0.000 0.000 0.952 4.120 ;
      RECT 2.088 0.000 2.488 4.120 ;
      RECT 2.488 0.141 2.664 4.120 ;
      RECT 2.664 0.000 3.384 4.120 ;
      RECT 3.384 0.000 3.560 3.979 ;
      RECT 3.560 0.000 4.024 4.120 ;
      RECT 5.160 0.000 7.096 4.120 ;
      RECT 8.232 0.000 10.168 4.120 ;
      RECT 11.304 0.000 12.256 4.120 ;
  END
END overlap_refit
END LIBRARY
