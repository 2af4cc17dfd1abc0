VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leech_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263520 0 ) ( 263520 93420 ) ( 159840 93420 ) ( 159840 166320 ) ( 0 166320 ) ;
COMPONENTS 2 ;
    - u_engine\[0\].u_slice.u_line_buffer.u_bank\[0\].u_sram.u_macro fakeram_256x64 + FIRM ( 2160 122000 ) S ;
    - u_engine\[0\].u_slice.u_line_buffer.u_bank\[1\].u_sram.u_macro fakeram_256x64 + FIRM ( 34880 122000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40000 100 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 100 64800 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 180000 93420 ) N ;
END PINS
NETS 3 ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - in_data[1] ( PIN in_data[1] ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
