VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qap_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
COMPONENTS 2 ;
    - u_part0 qap_part + FIXED ( 1080 1080 ) N ;
    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
END COMPONENTS
NETS 1 ;
    - ring_data ( u_driver Y ) ( u_part0 ring_in_data[9] ) + USE SIGNAL
      + ROUTED M4 ( 5358 2160 ) ( 6615 * )
      NEW M3 ( 6615 1485 ) ( * 2160 )
      NEW M3 ( 6615 2160 ) VIA34
      NEW M2 ( 6615 1485 ) VIA23
      NEW M1 ( 6615 1485 ) VIA12 ;
END NETS
END DESIGN
