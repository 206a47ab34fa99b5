VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 1000 ) ;
ROW ROW_0 case_site 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 case_site 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - cell_0 case_cell + PLACED ( 0 0 ) N ;
    - cell_1 case_cell + PLACED ( 1080 0 ) N ;
    - cell_2 case_cell + PLACED ( 2160 0 ) N ;
    - cell_3 case_cell + PLACED ( 3240 0 ) N ;
    - cell_4 case_cell + PLACED ( 4320 0 ) N ;
    - cell_5 case_cell + PLACED ( 0 270 ) FS ;
    - cell_6 case_cell + PLACED ( 1080 270 ) FS ;
    - cell_7 case_cell + PLACED ( 2160 270 ) FS ;
    - cell_8 case_cell + PLACED ( 3240 270 ) FS ;
    - cell_9 case_cell + PLACED ( 4320 270 ) FS ;
    - cell_10 case_cell + PLACED ( 5400 270 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
