VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
COMPONENTS 7 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 5022 4050 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_R + PLACED ( 30024 4320 ) N ;
    - _3_ BUFx2_ASAP7_75t_R + PLACED ( 58104 4050 ) N ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 5022 35100 ) N ;
    - _5_ NAND2xp5_ASAP7_75t_R + PLACED ( 30024 35370 ) N ;
    - _6_ BUFx2_ASAP7_75t_R + PLACED ( 58104 35100 ) N ;
    - u_cfg.done$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL ;
    - cfg_out + NET cfg_out + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_done + NET cfg_done + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_cfg.done$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_cfg.done$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_cfg.done$_DFF_P_ SI ) + USE SIGNAL ;
    - cfg_in ( PIN cfg_in ) ( _1_ A ) + USE SIGNAL ;
    - _10_ ( _1_ Y ) ( _2_ A ) ( _4_ A ) + USE SIGNAL ;
    - _11_ ( u_cfg.done$_DFF_P_ QN ) ( _2_ B ) ( _5_ A ) + USE SIGNAL ;
    - _12_ ( _2_ Y ) ( _3_ A ) ( u_cfg.done$_DFF_P_ D ) + USE SIGNAL ;
    - _13_ ( _4_ Y ) ( _5_ B ) + USE SIGNAL ;
    - _14_ ( _5_ Y ) ( _6_ A ) + USE SIGNAL ;
    - cfg_out ( _3_ Y ) ( PIN cfg_out ) + USE SIGNAL ;
    - cfg_done ( _6_ Y ) ( PIN cfg_done ) + USE SIGNAL ;
    - scan_chb_00  + USE SIGNAL ;
    - scan_out ( u_cfg.done$_DFF_P_ QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
