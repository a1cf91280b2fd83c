# the top's four slices with a 20 um west channel and a northern slice 14 um below the die edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_channels ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 474000 339000 ) ;
COMPONENTS 4 ;
    - u_slice0 vmap_slice + FIXED ( 20000 1190 ) N ;
    - u_slice1 vmap_slice + FIXED ( 20000 195750 ) FS ;
    - u_slice2 vmap_slice + FIXED ( 247184 1190 ) N ;
    - u_slice3 vmap_slice + FIXED ( 247184 208750 ) FS ;
END COMPONENTS
END DESIGN
