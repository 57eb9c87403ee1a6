VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 16000 1270 ) FS ;
    - spare_0_0_tie_low0 TIELOx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
    - spare_0_0_tie_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 8162 1000 ) N ;
    - spare_0_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 8324 1000 ) N ;
    - spare_0_0_inverter0 INVx1_ASAP7_75t_R + PLACED ( 8000 1270 ) FS ;
    - spare_0_0_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 8162 1270 ) FS ;
    - spare_0_0_nor0 NOR2x1_ASAP7_75t_R + PLACED ( 8486 1270 ) FS ;
    - spare_0_0_mux0 AO22x1_ASAP7_75t_R
      + PLACED ( 8810 1270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( spare_0_0_flop0 CLK ) + USE CLOCK ;
    - spare_0_0_low ( spare_0_0_tie_low0 L ) ( spare_0_0_flop0 D ) ( spare_0_0_flop0 SE ) ( spare_0_0_flop0 SI )
      ( spare_0_0_inverter0 A ) ( spare_0_0_nand0 A ) ( spare_0_0_mux0 A1 ) ( spare_0_0_mux0 A2 )
      ( spare_0_0_mux0 B1 ) ( spare_0_0_mux0 B2 ) + USE SIGNAL ;
    - spare_0_0_high ( spare_0_0_tie_high0 H ) ( spare_0_0_nor0 A ) ( spare_0_0_nor0 B ) + USE SIGNAL ;
END NETS
END DESIGN
