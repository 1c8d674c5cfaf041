VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 40000 ) ;
COMPONENTS 33 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 5022 4050 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_R + PLACED ( 30024 4320 ) N ;
    - _3_ BUFx2_ASAP7_75t_R + PLACED ( 58104 4050 ) N ;
    - _4_ INVx1_ASAP7_75t_R + PLACED ( 5022 35100 ) N ;
    - _5_ NAND2xp5_ASAP7_75t_R + PLACED ( 30024 35370 ) N ;
    - _6_ BUFx2_ASAP7_75t_R + PLACED ( 58104 35100 ) N ;
    - u_cfg.done$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
    - spare_rows_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 16038 9720 ) N ;
    - spare_rows_00_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 16200 9720 ) N ;
    - spare_rows_00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 16416 9720 ) N ;
    - spare_rows_00_inv INVx1_ASAP7_75t_R + PLACED ( 16740 9720 ) N ;
    - spare_rows_00_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 16902 9720 ) N ;
    - spare_rows_00_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 17334 9720 ) N ;
    - spare_rows_00_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 17874 9720 ) N ;
    - spare_rows_00_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 16038 9990 ) FS ;
    - spare_rows_00_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 16686 9990 ) FS ;
    - spare_rows_00_buf2 BUFx2_ASAP7_75t_R + PLACED ( 17334 9990 ) FS ;
    - spare_rows_00_buf4 BUFx4_ASAP7_75t_R + PLACED ( 17604 9990 ) FS ;
    - spare_rows_00_hold HB1xp67_ASAP7_75t_R + PLACED ( 17982 9990 ) FS ;
    - spare_rows_00_flop SDFHx1_ASAP7_75t_R + PLACED ( 18198 9990 ) FS ;
    - spare_chb_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 45036 27810 ) FS ;
    - spare_chb_00_nand2 NAND2xp5_ASAP7_75t_R + PLACED ( 45198 27810 ) FS ;
    - spare_chb_00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 45414 27810 ) FS ;
    - spare_chb_00_inv INVx1_ASAP7_75t_R + PLACED ( 45738 27810 ) FS ;
    - spare_chb_00_ao21 AO21x1_ASAP7_75t_R + PLACED ( 45900 27810 ) FS ;
    - spare_chb_00_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 46224 27810 ) FS ;
    - spare_chb_00_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 46764 27810 ) FS ;
    - spare_chb_00_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 45036 28080 ) N ;
    - spare_chb_00_xnor2 XNOR2x1_ASAP7_75t_R + PLACED ( 45684 28080 ) N ;
    - spare_chb_00_buf2 BUFx2_ASAP7_75t_R + PLACED ( 46332 28080 ) N ;
    - spare_chb_00_buf4 BUFx4_ASAP7_75t_R + PLACED ( 46602 28080 ) N ;
    - spare_chb_00_hold HB1xp67_ASAP7_75t_R + PLACED ( 46980 28080 ) N ;
    - spare_chb_00_flop SDFHx1_ASAP7_75t_R + PLACED ( 47196 28080 ) N ;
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
NETS 16 ;
    - clk ( PIN clk ) ( u_cfg.done$_DFF_P_ CLK ) ( spare_rows_00_flop CLK ) ( spare_chb_00_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_cfg.done$_DFF_P_ SE ) ( spare_rows_00_flop SE ) ( spare_chb_00_flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_cfg.done$_DFF_P_ SI ) + USE SIGNAL ;
    - cfg_in ( PIN cfg_in ) ( _1_ A ) + USE SIGNAL ;
    - _10_ ( _1_ Y ) ( _4_ A ) + USE SIGNAL ;
    - _11_ ( u_cfg.done$_DFF_P_ QN ) ( _2_ B ) ( _5_ A ) ( spare_rows_00_flop SI ) + USE SIGNAL ;
    - _12_ ( _2_ Y ) ( _3_ A ) ( u_cfg.done$_DFF_P_ D ) + USE SIGNAL ;
    - _13_ ( _4_ Y ) ( _5_ B ) + USE SIGNAL ;
    - _14_ ( _5_ Y ) ( _6_ A ) + USE SIGNAL ;
    - cfg_out ( _3_ Y ) ( PIN cfg_out ) + USE SIGNAL ;
    - cfg_done ( _6_ Y ) ( PIN cfg_done ) + USE SIGNAL ;
    - spare_rows_00_tie ( spare_rows_00_tielo L ) ( spare_rows_00_nand2 A ) ( spare_rows_00_nand2 B ) ( spare_rows_00_nor2 A ) ( spare_rows_00_nor2 B ) ( spare_rows_00_inv A )
      ( spare_rows_00_aoi21 A1 ) ( spare_rows_00_aoi21 A2 ) ( spare_rows_00_aoi21 B ) ( spare_rows_00_aoi22 A1 ) ( spare_rows_00_aoi22 A2 ) ( spare_rows_00_aoi22 B1 )
      ( spare_rows_00_aoi22 B2 ) ( spare_rows_00_oai22 A1 ) ( spare_rows_00_oai22 A2 ) ( spare_rows_00_oai22 B1 ) ( spare_rows_00_oai22 B2 ) ( spare_rows_00_xor2 A )
      ( spare_rows_00_xor2 B ) ( spare_rows_00_xnor2 A ) ( spare_rows_00_xnor2 B ) ( spare_rows_00_buf2 A ) ( spare_rows_00_buf4 A ) ( spare_rows_00_hold A )
      ( spare_rows_00_flop D ) + USE SIGNAL ;
    - spare_chb_00_tie ( spare_chb_00_tielo L ) ( spare_chb_00_nand2 A ) ( spare_chb_00_nand2 B ) ( spare_chb_00_nor2 A ) ( spare_chb_00_nor2 B ) ( spare_chb_00_inv A )
      ( spare_chb_00_ao21 A1 ) ( spare_chb_00_ao21 A2 ) ( spare_chb_00_ao21 B ) ( spare_chb_00_aoi22 A1 ) ( spare_chb_00_aoi22 A2 ) ( spare_chb_00_aoi22 B1 )
      ( spare_chb_00_aoi22 B2 ) ( spare_chb_00_oai22 A1 ) ( spare_chb_00_oai22 A2 ) ( spare_chb_00_oai22 B1 ) ( spare_chb_00_oai22 B2 ) ( spare_chb_00_xor2 A )
      ( spare_chb_00_xor2 B ) ( spare_chb_00_xnor2 A ) ( spare_chb_00_xnor2 B ) ( spare_chb_00_buf2 A ) ( spare_chb_00_buf4 A ) ( spare_chb_00_hold A )
      ( spare_chb_00_flop D ) + USE SIGNAL ;
    - scan_chb_00 ( spare_rows_00_flop QN ) ( spare_chb_00_flop SI ) + USE SIGNAL ;
    - scan_out ( spare_chb_00_flop QN ) ( PIN scan_out ) + USE SIGNAL ;
    - spare_rows_00_nand2_y ( spare_rows_00_nand2 Y ) ( _2_ A ) + USE SIGNAL ;
END NETS
END DESIGN
