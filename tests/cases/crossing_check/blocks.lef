VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sova_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 24 ;
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END smp_data[2]
  PIN det_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END det_valid
  PIN sym_clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END sym_clk
END sova_lane

END LIBRARY
