VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qap_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 95040 ) ;
COMPONENTS 4 ;
    - u_memory/u_bank0/u_macro fakeregfile_128x64 + FIXED ( 0 61440 ) FN ;
    - u_memory/u_bank1/u_macro fakeregfile_128x64 + FIXED ( 0 0 ) FN ;
    - u_memory/u_bank2/u_macro fakeregfile_128x64 + FIXED ( 26360 61440 ) N ;
    - u_memory/u_bank3/u_macro fakeregfile_128x64 + FIXED ( 26360 0 ) W ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 100000 47520 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 100000 50400 ) N ;
    - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 60000 0 ) N ;
END PINS
END DESIGN
