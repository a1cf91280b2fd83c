# chain 0 ends on a synchronizer first stage, chain 1 changes clock without a latch, chain 2 has a 60 um hop,
# chain 3 is longer than the others and leaves without a latch, chain 4 is broken, f90 is on no chain, p91 has no scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 22 ;
    - f00 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f01 SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - u_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - u_sync.q SDFHx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - l0 DLLx1_ASAP7_75t_R + PLACED ( 18000 10000 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - f12 SDFHx1_ASAP7_75t_R + PLACED ( 14000 30000 ) N ;
    - f13 SDFHx1_ASAP7_75t_R + PLACED ( 16000 30000 ) N ;
    - l1 DLLx1_ASAP7_75t_R + PLACED ( 18000 30000 ) N ;
    - f20 SDFHx1_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - f21 SDFHx1_ASAP7_75t_R + PLACED ( 12000 50000 ) N ;
    - f22 SDFHx1_ASAP7_75t_R + PLACED ( 72000 50000 ) N ;
    - f23 SDFHx1_ASAP7_75t_R + PLACED ( 74000 50000 ) N ;
    - l2 DLLx1_ASAP7_75t_R + PLACED ( 76000 50000 ) N ;
    - f30 SDFHx1_ASAP7_75t_R + PLACED ( 10000 70000 ) N ;
    - f31 SDFHx1_ASAP7_75t_R + PLACED ( 12000 70000 ) N ;
    - f32 SDFHx1_ASAP7_75t_R + PLACED ( 14000 70000 ) N ;
    - f33 SDFHx1_ASAP7_75t_R + PLACED ( 16000 70000 ) N ;
    - f34 SDFHx1_ASAP7_75t_R + PLACED ( 18000 70000 ) N ;
    - f90 SDFHx1_ASAP7_75t_R + PLACED ( 40000 90000 ) N ;
    - p91 DFFHQNx1_ASAP7_75t_R + PLACED ( 44000 90000 ) N ;
END COMPONENTS
PINS 13 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 5000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 6000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 30000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 50000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 70000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 90000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 10000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 30000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 50000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 70000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 200000 90000 ) N ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( f00 CLK ) ( f01 CLK ) ( u_sync.meta CLK ) ( u_sync.q CLK ) ( l0 CLK ) ( f10 CLK ) ( f20 CLK )
      ( f21 CLK ) ( f22 CLK ) ( f23 CLK ) ( l2 CLK ) ( f30 CLK ) ( f31 CLK ) ( f32 CLK ) ( f33 CLK ) ( f34 CLK ) ( f90 CLK ) ( p91 CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( f11 CLK ) ( f12 CLK ) ( f13 CLK ) ( l1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f00 SE ) ( f01 SE ) ( u_sync.meta SE ) ( u_sync.q SE ) ( f10 SE ) ( f11 SE ) ( f12 SE ) ( f13 SE )
      ( f20 SE ) ( f21 SE ) ( f22 SE ) ( f23 SE ) ( f30 SE ) ( f31 SE ) ( f32 SE ) ( f33 SE ) ( f34 SE ) ( f90 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f00 SI ) + USE SIGNAL ;
    - n00 ( f00 QN ) ( f01 SI ) + USE SIGNAL ;
    - n01 ( f01 QN ) ( u_sync.q SI ) + USE SIGNAL ;
    - n02 ( u_sync.q QN ) ( u_sync.meta SI ) + USE SIGNAL ;
    - meta ( u_sync.meta QN ) ( u_sync.q D ) ( l0 D ) + USE SIGNAL ;
    - scan_out[0] ( l0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f10 SI ) + USE SIGNAL ;
    - n10 ( f10 QN ) ( f11 SI ) + USE SIGNAL ;
    - n11 ( f11 QN ) ( f12 SI ) + USE SIGNAL ;
    - n12 ( f12 QN ) ( f13 SI ) + USE SIGNAL ;
    - n13 ( f13 QN ) ( l1 D ) + USE SIGNAL ;
    - scan_out[1] ( l1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f20 SI ) + USE SIGNAL ;
    - n20 ( f20 QN ) ( f21 SI ) + USE SIGNAL ;
    - n21 ( f21 QN ) ( f22 SI ) + USE SIGNAL ;
    - n22 ( f22 QN ) ( f23 SI ) + USE SIGNAL ;
    - n23 ( f23 QN ) ( l2 D ) + USE SIGNAL ;
    - scan_out[2] ( l2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f30 SI ) + USE SIGNAL ;
    - n30 ( f30 QN ) ( f31 SI ) + USE SIGNAL ;
    - n31 ( f31 QN ) ( f32 SI ) + USE SIGNAL ;
    - n32 ( f32 QN ) ( f33 SI ) + USE SIGNAL ;
    - n33 ( f33 QN ) ( f34 SI ) + USE SIGNAL ;
    - scan_out[3] ( f34 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
