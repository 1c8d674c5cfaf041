VERSION 5.8 ;
DESIGN small_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u_ram small_ram + FIXED ( 5000 5000 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 30216 2160 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 )
  NEW M5 120 + SHAPE STRIPE ( 6000 5432 ) via4_120_96
  NEW M4 96 + SHAPE STRIPE ( 5048 5432 ) ( 16000 5432 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M5 120 + SHAPE STRIPE ( 7000 0 ) ( 7000 20000 ) ;
END SPECIALNETS
NETS 1 ;
- n1 ( u_buf A ) + ROUTED M2 18 ( 30100 2300 ) ( 31000 * ) ;
END NETS
END DESIGN
