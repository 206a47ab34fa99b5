VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.52 4.32 20.0 4.344 ;
    END
  END data_in[0]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.52 6.24 20.0 6.264 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.0 0.5 2.2 9.5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 20.0 10.0 ;
  END
END block

END LIBRARY
