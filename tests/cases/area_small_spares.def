VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216216 146880 ) ;
COMPONENTS 9 ;
    - PHY_EDGE_ROW_0_2_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 36342 2160 ) N ;
    - u_rx_in.u_lookup.u_hash_mem0.u_mem fakeram_256x64 + FIXED ( 121554 2160 ) N ;
    - rst_n_q1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100224 140130 ) N ;
    - _3_ INVx1_ASAP7_75t_L + PLACED ( 100548 140130 ) N ;
    - u_cfg.cfg_done$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100872 140130 ) N ;
    - input1 BUFx4_ASAP7_75t_R + PLACED ( 108000 144450 ) N ;
    - spare_rows_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 50004 60210 ) N ;
    - spare_rows_00_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 50166 60210 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 40000 2160 ) N ;
END COMPONENTS
END DESIGN
