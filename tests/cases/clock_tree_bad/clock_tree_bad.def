# Bad case for scripts/check_clock_tree.tcl: one core_clk register sits behind five delay cells, so the tree
# is over 350 ps at SS, skewed by more than 80 ps, and a core/cfg crossing sees the same skew; a second
# register on the last delay cell sits 38 um from it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans_encap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- core_early DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- core_late DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- core_far DFFHQNx1_ASAP7_75t_R + PLACED ( 49680 1080 ) N ;
- cfg_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- tx_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1350 ) FS ;
- delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 11880 1350 ) FS ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 0 1200 ) N ;
- cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 0 1500 ) N ;
- tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 30000 1500 ) N ;
END PINS
NETS 10 ;
- core_clk ( PIN core_clk ) ( core_early CLK ) ( delay_1 A ) ;
- delay_net_1 ( delay_1 Y ) ( delay_2 A ) ;
- delay_net_2 ( delay_2 Y ) ( delay_3 A ) ;
- delay_net_3 ( delay_3 Y ) ( delay_4 A ) ;
- delay_net_4 ( delay_4 Y ) ( delay_5 A ) ;
- delay_net_5 ( delay_5 Y ) ( core_late CLK ) ( core_far CLK ) ;
- cfg_clk ( PIN cfg_clk ) ( cfg_reg CLK ) ;
- tx_clk ( PIN tx_clk ) ( tx_reg CLK ) ;
- core_to_cfg ( core_late QN ) ( cfg_reg D ) ( core_late D ) ( core_far D ) ;
- cfg_to_core ( cfg_reg QN ) ( core_early D ) ( tx_reg D ) ;
END NETS
END DESIGN
