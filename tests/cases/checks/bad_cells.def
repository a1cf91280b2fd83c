# five cells, two of them SLVT and two named as hold buffers, in a core they fill to about 5%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 1080 ) FS ;
    - nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1500 ) N ;
END PINS
NETS 5 ;
    - a ( PIN a ) ( inv0 A ) + USE SIGNAL ;
    - n0 ( inv0 Y ) ( hold1 A ) + USE SIGNAL ;
    - n1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n2 ( hold2 Y ) ( nand0 A ) ( nand0 B ) + USE SIGNAL ;
    - n3 ( nand0 Y ) ( nand1 A ) ( nand1 B ) + USE SIGNAL ;
END NETS
END DESIGN
