# Bad case for scripts/check_hold_buffers.tcl: three delay cells of hold repair between two registers take
# far more than 8% of the standard-cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans_encap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- capture DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- hold2 HB4xp67_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- hold3 HB4xp67_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 0 1200 ) N ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( launch CLK ) ( capture CLK ) ;
- launch_q ( launch QN ) ( hold1 A ) ( launch D ) ;
- hold_net_1 ( hold1 Y ) ( hold2 A ) ;
- hold_net_2 ( hold2 Y ) ( hold3 A ) ;
- hold_net_3 ( hold3 Y ) ( capture D ) ;
END NETS
END DESIGN
