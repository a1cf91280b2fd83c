# two chains of four flops, one changing clock through a lockup latch and one holding a synchronizer pair in order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 12 ;
    - f00 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f01 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - l01 DLLx1_ASAP7_75t_R + PLACED ( 21000 10000 ) N ;
    - f02 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - f03 SDFHx1_ASAP7_75t_R + PLACED ( 45000 10000 ) N ;
    - l0 DLLx1_ASAP7_75t_R + PLACED ( 46000 10000 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - u_sync.q SDFHx1_ASAP7_75t_R + PLACED ( 14000 40000 ) N ;
    - f13 SDFHx1_ASAP7_75t_R + PLACED ( 16000 40000 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 17000 40000 ) N ;
    - l1 DLLx1_ASAP7_75t_R + PLACED ( 18000 40000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - async_in + NET async_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 8000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 100000 10000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 100000 40000 ) N ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) ( f00 CLK ) ( f01 CLK ) ( l01 CLK ) ( f10 CLK ) ( u_sync.meta CLK ) ( u_sync.q CLK ) ( f13 CLK ) ( l1 CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( f02 CLK ) ( f03 CLK ) ( l0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f00 SE ) ( f01 SE ) ( f02 SE ) ( f03 SE ) ( f10 SE ) ( u_sync.meta SE ) ( u_sync.q SE ) ( f13 SE ) + USE SIGNAL ;
    - async_in ( PIN async_in ) ( u_sync.meta D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f00 SI ) + USE SIGNAL ;
    - n00 ( f00 QN ) ( f01 SI ) + USE SIGNAL ;
    - n01 ( f01 QN ) ( l01 D ) + USE SIGNAL ;
    - n01l ( l01 Q ) ( f02 SI ) + USE SIGNAL ;
    - n02 ( f02 QN ) ( f03 SI ) + USE SIGNAL ;
    - n03 ( f03 QN ) ( l0 D ) + USE SIGNAL ;
    - scan_out[0] ( l0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f10 SI ) + USE SIGNAL ;
    - n10 ( f10 QN ) ( u_sync.meta SI ) + USE SIGNAL ;
    - meta ( u_sync.meta QN ) ( u_sync.q D ) ( u_sync.q SI ) + USE SIGNAL ;
    - n12 ( u_sync.q QN ) ( f13 SI ) + USE SIGNAL ;
    - n13 ( f13 QN ) ( b1 A ) + USE SIGNAL ;
    - n13b ( b1 Y ) ( l1 D ) + USE SIGNAL ;
    - scan_out[1] ( l1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
