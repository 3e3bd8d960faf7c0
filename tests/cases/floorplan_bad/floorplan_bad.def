# Bad floorplan for scripts/check_floorplan.tcl: a turned SRAM, a narrow channel, no keep-outs,
# pins on the wrong edge and layer, tx pins bunched, no scan chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans_encap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 99360 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 4590 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_store.u_bank0.u_macro fakeram_256x128 + FIXED ( 10000 4320 ) E ;
- u_store.u_bank1.u_macro fakeram_256x128 + FIXED ( 100000 4320 ) N ;
END COMPONENTS
PINS 4 ;
- fp_axis_tdata[0] + NET fp_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 50000 ) N ;
- tx_axis_tvalid + NET tx_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 400 ) + PLACED ( 60000 0 ) N ;
- tx_axis_tlast + NET tx_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 60096 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 60000 ) N ;
END PINS
NETS 4 ;
- fp_axis_tdata[0] ( PIN fp_axis_tdata[0] ) ;
- tx_axis_tvalid ( PIN tx_axis_tvalid ) ;
- tx_axis_tlast ( PIN tx_axis_tlast ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
