VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136296 124200 ) ;
COMPONENTS 3 ;
    - g_bin_bank\[0\].u_bin_bank.u_ram fakeram_256x64 + FIXED ( 1080 79920 ) FN ;
    - g_bin_bank\[2\].u_bin_bank.u_ram fakeram_256x64 + FIXED ( 118476 80136 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 50054 50000 ) N ;
END COMPONENTS
END DESIGN
