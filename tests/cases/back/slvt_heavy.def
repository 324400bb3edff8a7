VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u3 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u4 NOR2x1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - fill0 FILLER_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
