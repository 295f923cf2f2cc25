VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_edge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 2160 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 140 )
        + PLACED ( 4320 10800 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( input_buffer A ) + USE SIGNAL ;
    - middle ( input_buffer Y ) ( output_buffer A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( output_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
