VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 1 ;
    - pass_buffer BUFx2_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - smp_data[0] ( PIN smp_data[0] ) ( pass_buffer A ) + USE SIGNAL ;
    - det_valid ( PIN det_valid ) ( pass_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
