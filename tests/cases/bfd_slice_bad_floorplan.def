VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192240 127440 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 3520 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 1080 125010 N DO 3520 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_template_mem0 fakeram7_64x256 + FIXED ( 1080 2160 ) FN ;
    - u_template_mem1 fakeram7_64x256 + FIXED ( 1080 48960 ) FN ;
    - u_tunnel_mem fakeram_256x128 + FIXED ( 53190 2160 ) N ;
    - u_state_mem fakeram_256x128 + FIXED ( 69910 2160 ) N ;
    - u_hash_mem0 fakeram_256x64 + FIXED ( 105570 2160 ) N ;
    - u_hash_mem1 fakeram_256x64 + FIXED ( 122290 2160 ) FN ;
    - u_wheel_mem fakeram7_64x256 + FIXED ( 157896 2160 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 90000 100000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 69000 60000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - txs_valid + NET txs_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 127440 ) N ;
    - rec_valid + NET rec_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 127440 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 180000 127440 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 181000 127440 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_0_1 ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - chain_0_2 ( second_flop QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
