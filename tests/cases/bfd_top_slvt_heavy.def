VERSION 5.8 ;
DESIGN bfd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 765720 338850 ) ;
COMPONENTS 16 ;
    - g_slice\[0\].u_slice bfd_slice + FIXED ( 93312 0 ) N ;
    - g_slice\[1\].u_slice bfd_slice + FIXED ( 93312 191970 ) FS ;
    - g_slice\[2\].u_slice bfd_slice + FIXED ( 321408 0 ) N ;
    - g_slice\[3\].u_slice bfd_slice + FIXED ( 321408 191970 ) FS ;
    - g_slice\[4\].u_slice bfd_slice + FIXED ( 549504 0 ) N ;
    - g_slice\[5\].u_slice bfd_slice + FIXED ( 549504 191970 ) FS ;
    - u_rx_parse.first_gate NAND2x1_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - u_rx_parse.second_gate INVx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - u_rx_parse.third_gate INVx2_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - u_rx_hash.first_gate XOR2xp5_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - u_rx_hash.second_gate XOR2xp5_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
    - u_rec_bank.first_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 170000 ) N ;
    - u_rec_bank.second_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 170000 ) N ;
    - u_rec_bank.buffer BUFx4_ASAP7_75t_R + PLACED ( 28000 170000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 10000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 170000 ) N ;
END COMPONENTS
END DESIGN
