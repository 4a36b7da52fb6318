VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hiz_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 435780 ) ( 196776 435780 ) ( 196776 217890 ) ( 393552 217890 ) ( 393552 0 ) ;
COMPONENTS 5 ;
    - u_port0.quads\[263\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1242 10800 ) N ;
    - hold14614 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 84780 62100 ) N ;
    - spare_gate_1 NAND2xp5_ASAP7_75t_R + PLACED ( 84996 62100 ) N ;
    - TAP_TAPCELL_ROW_0_2934 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1014 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 55836 1080 ) N ;
END COMPONENTS
END DESIGN
