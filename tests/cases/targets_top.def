VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcw_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 8 ;
    - u_plane0 mcw_plane + FIXED ( 60000 200000 ) N ;
    - u_plane1 mcw_plane + FIXED ( 234000 200000 ) N ;
    - u_plane2 mcw_plane + FIXED ( 60000 40000 ) FS ;
    - u_plane3 mcw_plane + FIXED ( 234000 40000 ) FS ;
    - u_payload fakeram_256x128 + FIXED ( 5000 100000 ) N ;
    - logic_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 300000 ) N ;
    - logic_1 BUFx2_ASAP7_75t_R + PLACED ( 21000 300000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 22000 300000 ) N ;
END COMPONENTS
END DESIGN
