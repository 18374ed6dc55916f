# Placed macros and a few pins, with host_valid on the south edge: check_floorplan.py must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mebsuta_cra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 237222 159570 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4313 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157140 N DO 4313 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3324 STEP 48 LAYER M4 ;
COMPONENTS 9 ;
    - u_buffer.u_bank_0_low.u_macro fakeram_256x128 + FIXED ( 47142 38880 ) FN ;
    - u_buffer.u_bank_0_high.u_macro fakeram_256x128 + FIXED ( 75870 38880 ) N ;
    - u_buffer.u_bank_1_low.u_macro fakeram_256x128 + FIXED ( 94608 38880 ) FN ;
    - u_buffer.u_bank_1_high.u_macro fakeram_256x128 + FIXED ( 123336 38880 ) N ;
    - u_buffer.u_bank_2_low.u_macro fakeram_256x128 + FIXED ( 142074 38880 ) FN ;
    - u_buffer.u_bank_2_high.u_macro fakeram_256x128 + FIXED ( 170802 38880 ) N ;
    - u_buffer.u_bank_3_low.u_macro fakeram_256x128 + FIXED ( 189594 38880 ) FN ;
    - u_buffer.u_bank_3_high.u_macro fakeram_256x128 + FIXED ( 218322 38880 ) N ;
    - u_commands.u_context.u_macro fakeram7_64x28 + FIXED ( 12150 136080 ) FN ;
END COMPONENTS
PINS 11 ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 10020 0 ) N ;
    - dec_valid[3] + NET dec_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 100020 0 ) N ;
    - dec_data[1023] + NET dec_data[1023] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 225012 0 ) N ;
    - host_valid + NET host_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 150036 0 ) N ;
    - host_data[0] + NET host_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 120012 159570 ) S ;
    - cpl_data[0] + NET cpl_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 20028 159570 ) S ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 0 79788 ) E ;
    - cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 0 120012 ) E ;
    - ring_in_data + NET ring_in_data + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 0 30012 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 237222 20028 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 96 ) + PLACED ( 237222 20172 ) W ;
END PINS
NETS 11 ;
    - dec_data[0] ( PIN dec_data[0] ) ;
    - dec_valid[3] ( PIN dec_valid[3] ) ;
    - dec_data[1023] ( PIN dec_data[1023] ) ;
    - host_valid ( PIN host_valid ) ;
    - host_data[0] ( PIN host_data[0] ) ;
    - cpl_data[0] ( PIN cpl_data[0] ) ;
    - clk_core ( PIN clk_core ) ;
    - cmd_data[0] ( PIN cmd_data[0] ) ;
    - ring_in_data ( PIN ring_in_data ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
