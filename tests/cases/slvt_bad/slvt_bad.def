# Bad case for scripts/check_slvt.tcl: two of three logic cells are SLVT, against a limit of 28%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN octans_encap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- fast_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- fast_b NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- slow_c INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
