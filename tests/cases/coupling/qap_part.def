VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qap_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS
PINS 2 ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 1080 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 1512 ) N ;
END PINS
NETS 2 ;
    - ring_in_data[0] ( PIN ring_in_data[0] ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 1215 1080 ) ( 4278 * )
      NEW M3 ( 1215 405 ) ( * 1080 )
      NEW M3 ( 1215 1080 ) VIA34
      NEW M2 ( 1215 405 ) VIA23
      NEW M1 ( 1215 405 ) VIA12 ;
    - ring_out_data[0] ( PIN ring_out_data[0] ) ( u_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 1431 1512 ) ( 4278 * )
      NEW M3 ( 1431 405 ) ( * 1512 )
      NEW M3 ( 1431 1512 ) VIA34
      NEW M2 ( 1431 405 ) VIA23
      NEW M1 ( 1431 405 ) VIA12 ;
END NETS
END DESIGN
