VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142128 104220 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 2592 BY 370 STEP 54 270 ;
COMPONENTS 11 ;
    - u_tx_build.u_template_mem0.u_mem fakeram7_64x256 + FIXED ( 1080 2160 ) FN ;
    - u_tx_build.u_template_mem1.u_mem fakeram7_64x256 + FIXED ( 1080 48960 ) FN ;
    - u_tx_build.u_tunnel_mem.u_mem fakeram_256x128 + FIXED ( 35830 2160 ) N ;
    - u_state_port.u_state_mem.u_mem fakeram_256x128 + FIXED ( 52550 2160 ) FN ;
    - u_rx_in.u_lookup.u_hash_mem0.u_mem fakeram_256x64 + FIXED ( 70770 2160 ) N ;
    - u_rx_in.u_lookup.u_hash_mem1.u_mem fakeram_256x64 + FIXED ( 87490 2160 ) FN ;
    - u_wheel.u_wheel_mem.u_mem fakeram7_64x256 + FIXED ( 107798 2160 ) N ;
    - u_rx_in.first_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 90000 ) N ;
    - u_rx_in.second_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 90000 ) N ;
    - u_rx_in.buffer BUFx2_ASAP7_75t_R + PLACED ( 80000 90000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 100000 ) N ;
END COMPONENTS
END DESIGN
