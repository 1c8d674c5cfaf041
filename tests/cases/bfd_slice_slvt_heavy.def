VERSION 5.8 ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192240 127440 ) ;
COMPONENTS 4 ;
    - first_gate NAND2x1_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - second_gate INVx2_ASAP7_75t_SL + PLACED ( 12000 10000 ) N ;
    - third_gate INVx2_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 10000 ) N ;
END COMPONENTS
END DESIGN
