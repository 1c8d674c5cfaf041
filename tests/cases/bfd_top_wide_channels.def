VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 773960 338850 ) ;
COMPONENTS 7 ;
    - g_slice\[0\].u_slice bfd_slice + FIXED ( 93312 0 ) N ;
    - g_slice\[1\].u_slice bfd_slice + FIXED ( 93312 191970 ) FS ;
    - g_slice\[2\].u_slice bfd_slice + FIXED ( 325528 0 ) N ;
    - g_slice\[3\].u_slice bfd_slice + FIXED ( 325528 191970 ) FS ;
    - g_slice\[4\].u_slice bfd_slice + FIXED ( 557744 0 ) N ;
    - g_slice\[5\].u_slice bfd_slice + FIXED ( 557744 191970 ) FS ;
    - u_rec_bank.buffer BUFx4_ASAP7_75t_R + PLACED ( 400000 170000 ) N ;
END COMPONENTS
END DESIGN
