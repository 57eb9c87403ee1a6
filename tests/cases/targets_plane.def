VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcw_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1000 ) N ;
    - logic_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - logic_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 1270 ) FS ;
    - logic_3 INVx1_ASAP7_75t_L + PLACED ( 5000 1270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L
      + PLACED ( 6000 1000 ) N ;
END COMPONENTS
END DESIGN
