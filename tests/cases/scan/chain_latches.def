VERSION 5.8 ;
DESIGN chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 1 ;
    - scan_lockup_0_1 DLLx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
END COMPONENTS
END DESIGN
