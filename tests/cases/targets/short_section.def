VERSION 5.8 ;
DESIGN short_section ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_sram fakeram_256x64 + FIXED ( 5000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1000 1080 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_SL
      + SOURCE DIST + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
