VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stage_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_unit.data_reg SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - stray_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_unit.data_reg CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_unit.data_reg D ) + USE SIGNAL ;
    - qn ( u_unit.data_reg QN ) ( _10_ A ) + USE SIGNAL ;
    - q_buffered ( _10_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - q ( rebuffer1 Y ) ( stray_0 A ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
