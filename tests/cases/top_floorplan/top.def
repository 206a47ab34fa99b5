VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
COMPONENTS 4 ;
    - u_lane0 sova_lane + FIXED ( 10000 64000 ) N ;
    - u_lane1 sova_lane + FIXED ( 130000 53000 ) FN ;
    - u_lane2 sova_lane + FIXED ( 10000 2000 ) N ;
    - u_lane3 sova_lane + FIXED ( 130000 4000 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
