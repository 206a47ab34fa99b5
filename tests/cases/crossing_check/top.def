VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sova_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 50000 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 114600 1080 N DO 80 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
COMPONENTS 12 ;
    - u_lane0 sova_lane + FIXED ( 6000 32000 ) N ;
    - u_lane1 sova_lane + FIXED ( 74000 32000 ) FN ;
    - u_lane2 sova_lane + FIXED ( 6000 4000 ) N ;
    - u_lane3 sova_lane + FIXED ( 74000 4000 ) FN ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 44000 ) N ;
    - edge_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 50000 ) N ;
    - south_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 46000 ) N ;
    - first_station SDFHx1_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
    - second_station SDFHx1_ASAP7_75t_R + PLACED ( 52000 40000 ) N ;
    - edge_station SDFHx1_ASAP7_75t_R + PLACED ( 54000 50000 ) N ;
    - south_station SDFHx1_ASAP7_75t_R + PLACED ( 56000 46000 ) N ;
    - scaling SDFHx1_ASAP7_75t_R + PLACED ( 52000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - rx0_data[0] + NET rx0_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - rx0_data[1] + NET rx0_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - rx0_data[2] + NET rx0_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - sym_clk + NET sym_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - rx0_data[0] ( PIN rx0_data[0] ) ( port_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 44000 ) ( 2000 * ) ;
    - sample ( port_buffer Y ) ( first_station D ) + USE SIGNAL
      + ROUTED M6 ( 2000 44000 ) ( 26000 * )
      NEW M5 ( 26000 44000 ) ( 50000 * )
      NEW M6 ( 26000 44000 ) VIA56 ;
    - first ( first_station QN ) ( second_station D ) + USE SIGNAL
      + ROUTED M2 ( 50000 40000 ) ( 52000 * ) ;
    - second ( second_station QN ) ( u_lane0 smp_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 52000 40000 ) ( 45500 * ) ;
    - rx0_data[1] ( PIN rx0_data[1] ) ( edge_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 50000 ) ( 2000 * ) ;
    - edge_leg ( edge_buffer Y ) ( edge_station D ) + USE SIGNAL
      + ROUTED M5 ( 2000 50000 ) ( * 58000 )
      NEW M2 ( 2000 58000 ) ( 54000 * )
      NEW M5 ( 54000 58000 ) ( * 50000 ) ;
    - edge_sample ( edge_station QN ) ( u_lane0 smp_data[1] ) + USE SIGNAL
      + ROUTED M4 ( 54000 50000 ) ( 45500 * ) ;
    - rx0_data[2] ( PIN rx0_data[2] ) ( south_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 46000 ) ( 2000 * ) ;
    - south_leg ( south_buffer Y ) ( south_station D ) + USE SIGNAL
      + ROUTED M5 ( 2000 46000 ) ( * 2028 )
      NEW M4 ( 2000 2028 ) ( 56000 * )
      NEW M5 ( 56000 2028 ) ( * 46000 ) ;
    - south_sample ( south_station QN ) ( u_lane0 smp_data[2] ) + USE SIGNAL
      + ROUTED M4 ( 56000 46000 ) ( 45500 * ) ;
    - decision ( u_lane0 det_valid ) ( scaling D ) + USE SIGNAL
      + ROUTED M7 ( 30000 36000 ) ( 52000 * ) ;
    - sym_clk ( PIN sym_clk ) ( u_lane0 sym_clk ) ( first_station CLK ) ( second_station CLK ) ( edge_station CLK ) ( south_station CLK ) ( scaling CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_station SE ) ( second_station SE ) ( edge_station SE ) ( south_station SE ) ( scaling SE ) + USE SIGNAL ;
END NETS
END DESIGN
