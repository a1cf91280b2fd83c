# two chains of a partition: three flops against two, a 60 um hop in chain 0, and chain 1 leaving without a lockup latch
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 6 ;
    - f00 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f01 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - f02 SDFHx1_ASAP7_75t_R + PLACED ( 80000 10000 ) N ;
    - l0 DLLx1_ASAP7_75t_R + PLACED ( 81000 10000 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 120000 10000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 120000 40000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( f00 CLK ) ( f01 CLK ) ( f02 CLK ) ( l0 CLK ) ( f10 CLK ) ( f11 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f00 SE ) ( f01 SE ) ( f02 SE ) ( f10 SE ) ( f11 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f00 SI ) + USE SIGNAL ;
    - n00 ( f00 QN ) ( f01 SI ) + USE SIGNAL ;
    - n01 ( f01 QN ) ( f02 SI ) + USE SIGNAL ;
    - n02 ( f02 QN ) ( l0 D ) + USE SIGNAL ;
    - scan_out[0] ( l0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f10 SI ) + USE SIGNAL ;
    - n10 ( f10 QN ) ( f11 SI ) + USE SIGNAL ;
    - scan_out[1] ( f11 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
