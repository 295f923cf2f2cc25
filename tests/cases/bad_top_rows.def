VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_rows_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 554148 295380 ) ;
COMPONENTS 8 ;
    - u_slice0 spc_slice + FIXED ( 864 165240 ) N ;
    - u_slice1 spc_slice + FIXED ( 141696 165240 ) N ;
    - u_slice2 spc_slice + FIXED ( 282528 165240 ) N ;
    - u_slice3 spc_slice + FIXED ( 423360 165240 ) N ;
    - u_slice4 spc_slice + FIXED ( 864 6480 ) N ;
    - u_slice5 spc_slice + FIXED ( 141696 6480 ) N ;
    - u_slice6 spc_slice + FIXED ( 282528 6480 ) N ;
    - u_slice7 spc_slice + FIXED ( 423360 6480 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
