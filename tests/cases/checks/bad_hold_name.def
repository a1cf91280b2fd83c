# an inverter carrying a hold buffer's name, which must stop the hold buffer count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_hold_name ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - hold7 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1500 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( inv0 A ) + USE SIGNAL ;
    - n0 ( inv0 Y ) ( hold7 A ) + USE SIGNAL ;
    - n1 ( hold7 Y ) ( inv1 A ) + USE SIGNAL ;
END NETS
END DESIGN
