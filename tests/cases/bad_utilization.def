VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
