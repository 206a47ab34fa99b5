VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE case_site
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END case_site

MACRO sova_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
END sova_lane

MACRO case_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.08 BY 0.27 ;
  SITE case_site ;
END case_cell

END LIBRARY
