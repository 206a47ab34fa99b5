VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
COMPONENTS 5 ;
    - u_lane0 sova_lane + FIXED ( 10000 5000 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 30000 ) N ;
    - first_station SDFHx1_ASAP7_75t_R + PLACED ( 120000 30000 ) N ;
    - second_station SDFHx1_ASAP7_75t_R + PLACED ( 122000 30000 ) N ;
    - scaling SDFHx1_ASAP7_75t_R + PLACED ( 122000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - sym_clk + NET sym_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - rx0_data[0] ( PIN rx0_data[0] ) ( port_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 30000 ) ( 2000 * ) ;
    - sample ( port_buffer Y ) ( first_station D ) + USE SIGNAL
      + ROUTED M6 ( 2000 30000 ) ( 60000 * )
      NEW M5 ( 60000 30000 ) ( 120000 * )
      NEW M6 ( 60000 30000 ) VIA56 ;
    - first ( first_station QN ) ( second_station D ) + USE SIGNAL
      + ROUTED M2 ( 120000 30000 ) ( 122000 * ) ;
    - second ( second_station QN ) ( u_lane0 smp_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 122000 30000 ) ( 110000 * ) ;
    - decision ( u_lane0 det_valid ) ( scaling D ) + USE SIGNAL
      + ROUTED M7 ( 60000 20000 ) ( 122000 * ) ;
    - sym_clk ( PIN sym_clk ) ( u_lane0 sym_clk ) ( first_station CLK ) ( second_station CLK ) ( scaling CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_station SE ) ( second_station SE ) ( scaling SE ) + USE SIGNAL ;
END NETS
END DESIGN
