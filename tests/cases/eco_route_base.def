VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 100 BY 1 STEP 54 0 ;
TRACKS X 9 DO 180 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 150 STEP 36 LAYER M1 ;
TRACKS X 9 DO 180 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 150 STEP 36 LAYER M3 ;
TRACKS X 45 DO 179 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 113 STEP 48 LAYER M4 ;
TRACKS X 12 DO 135 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 113 STEP 48 LAYER M5 ;
TRACKS X 60 DO 134 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M6 ;
TRACKS X 16 DO 101 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M7 ;
TRACKS X 116 DO 80 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 66 STEP 80 LAYER M8 ;
TRACKS X 116 DO 80 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 66 STEP 80 LAYER M9 ;
TRACKS X 116 DO 80 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 66 STEP 80 LAYER Pad ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 19 STEP 270 LAYER M2 ;
GCELLGRID X 0 DO 11 STEP 570 ;
GCELLGRID Y 0 DO 9 STEP 570 ;
VIAS 4 ;
    - via1_2_120_18_1_3_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 8 ;
    - g1 NAND2x1_ASAP7_75t_R + PLACED ( 3132 4590 ) FS ;
    - g2 INVx2_ASAP7_75t_R + PLACED ( 3348 4320 ) N ;
    - g3 NOR2x1_ASAP7_75t_R + PLACED ( 2700 4590 ) FS ;
    - g4 XOR2x1_ASAP7_75t_R + PLACED ( 3132 3510 ) FS ;
    - g5 BUFx2_ASAP7_75t_R + PLACED ( 3402 1080 ) N ;
    - g6 INVx2_ASAP7_75t_R + PLACED ( 3456 4590 ) FS ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2214 4320 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2754 4050 ) FS ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -2169 ) ( 60 2169 )
        + LAYER M5 ( -2760 -2169 ) ( -2640 2169 )
        + FIXED ( 4032 2700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -2183 ) ( 60 2183 )
        + LAYER M5 ( -2760 -2183 ) ( -2640 2183 )
        + FIXED ( 3840 2700 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3084 5358 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3372 5358 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2988 5358 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2796 5358 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3468 42 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3276 5358 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 4032 531 ) ( 4032 4869 )
      NEW M5 120 + SHAPE STRIPE ( 1332 531 ) ( 1332 4869 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4590 ) ( 5940 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4050 ) ( 5940 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 5940 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 5940 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 5940 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 5940 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 5940 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 5940 810 )
      NEW M4 0 + SHAPE STRIPE ( 4032 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 4590 ) ( 4077 4590 )
      NEW M3 0 + SHAPE STRIPE ( 4032 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 4590 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 4590 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 4050 ) ( 4077 4050 )
      NEW M3 0 + SHAPE STRIPE ( 4032 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 4050 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 4050 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 3510 ) ( 4077 3510 )
      NEW M3 0 + SHAPE STRIPE ( 4032 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 3510 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 3510 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 2970 ) ( 4077 2970 )
      NEW M3 0 + SHAPE STRIPE ( 4032 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 2970 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 2970 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 2430 ) ( 4077 2430 )
      NEW M3 0 + SHAPE STRIPE ( 4032 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 2430 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 2430 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 1890 ) ( 4077 1890 )
      NEW M3 0 + SHAPE STRIPE ( 4032 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 1890 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 1890 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 1350 ) ( 4077 1350 )
      NEW M3 0 + SHAPE STRIPE ( 4032 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 1350 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 4032 810 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3987 810 ) ( 4077 810 )
      NEW M3 0 + SHAPE STRIPE ( 4032 810 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4032 810 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 4032 810 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 4590 ) ( 1377 4590 )
      NEW M3 0 + SHAPE STRIPE ( 1332 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 4590 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 4590 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 4050 ) ( 1377 4050 )
      NEW M3 0 + SHAPE STRIPE ( 1332 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 4050 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 4050 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 3510 ) ( 1377 3510 )
      NEW M3 0 + SHAPE STRIPE ( 1332 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 3510 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 3510 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 2970 ) ( 1377 2970 )
      NEW M3 0 + SHAPE STRIPE ( 1332 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 2970 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 2970 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 2430 ) ( 1377 2430 )
      NEW M3 0 + SHAPE STRIPE ( 1332 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 2430 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 2430 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 1890 ) ( 1377 1890 )
      NEW M3 0 + SHAPE STRIPE ( 1332 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 1890 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 1890 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 1350 ) ( 1377 1350 )
      NEW M3 0 + SHAPE STRIPE ( 1332 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 1350 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1332 810 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1287 810 ) ( 1377 810 )
      NEW M3 0 + SHAPE STRIPE ( 1332 810 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1332 810 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1332 810 ) via1_2_120_18_1_3_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3840 517 ) ( 3840 4883 )
      NEW M5 120 + SHAPE STRIPE ( 1140 517 ) ( 1140 4883 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4860 ) ( 5940 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 4320 ) ( 5940 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3780 ) ( 5940 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 5940 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2700 ) ( 5940 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 5940 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 5940 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 5940 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 5940 540 )
      NEW M4 0 + SHAPE STRIPE ( 3840 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 4860 ) ( 3885 4860 )
      NEW M3 0 + SHAPE STRIPE ( 3840 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 4860 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 4860 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 4320 ) ( 3885 4320 )
      NEW M3 0 + SHAPE STRIPE ( 3840 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 4320 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 4320 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 3780 ) ( 3885 3780 )
      NEW M3 0 + SHAPE STRIPE ( 3840 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 3780 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 3780 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 3240 ) ( 3885 3240 )
      NEW M3 0 + SHAPE STRIPE ( 3840 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 3240 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 3240 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 2700 ) ( 3885 2700 )
      NEW M3 0 + SHAPE STRIPE ( 3840 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 2700 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 2700 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 2160 ) ( 3885 2160 )
      NEW M3 0 + SHAPE STRIPE ( 3840 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 2160 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 2160 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 1620 ) ( 3885 1620 )
      NEW M3 0 + SHAPE STRIPE ( 3840 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 1620 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 1620 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 1080 ) ( 3885 1080 )
      NEW M3 0 + SHAPE STRIPE ( 3840 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 1080 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 3840 540 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 3795 540 ) ( 3885 540 )
      NEW M3 0 + SHAPE STRIPE ( 3840 540 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 3840 540 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 3840 540 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 4860 ) ( 1185 4860 )
      NEW M3 0 + SHAPE STRIPE ( 1140 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 4860 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 4860 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 4320 ) ( 1185 4320 )
      NEW M3 0 + SHAPE STRIPE ( 1140 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 4320 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 4320 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 3780 ) ( 1185 3780 )
      NEW M3 0 + SHAPE STRIPE ( 1140 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 3780 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 3780 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 3240 ) ( 1185 3240 )
      NEW M3 0 + SHAPE STRIPE ( 1140 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 3240 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 3240 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 2700 ) ( 1185 2700 )
      NEW M3 0 + SHAPE STRIPE ( 1140 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 2700 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 2700 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 2160 ) ( 1185 2160 )
      NEW M3 0 + SHAPE STRIPE ( 1140 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 2160 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 2160 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 1620 ) ( 1185 1620 )
      NEW M3 0 + SHAPE STRIPE ( 1140 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 1620 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 1620 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 1080 ) ( 1185 1080 )
      NEW M3 0 + SHAPE STRIPE ( 1140 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 1080 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1140 540 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1095 540 ) ( 1185 540 )
      NEW M3 0 + SHAPE STRIPE ( 1140 540 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1140 540 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE STRIPE ( 1140 540 ) via1_2_120_18_1_3_36_36 ;
END SPECIALNETS
NETS 12 ;
    - a ( PIN a ) ( g1 A ) + USE SIGNAL
      + ROUTED M4 ( 3084 5340 ) ( 3141 * )
      NEW M3 ( 3141 4779 ) ( * 5340 )
      NEW M2 ( 3141 4779 ) ( 3159 * )
      NEW M4 ( 3084 5340 ) VIA45
      NEW M3 ( 3141 5340 ) VIA34
      NEW M2 ( 3141 4779 ) VIA23
      NEW M1 ( 3159 4779 ) VIA12
      NEW M5 ( 3084 5340 ) ( * 5388 )
      NEW M5 ( 3084 5340 ) RECT ( -12 -24 12 0 )  ;
    - b ( PIN b ) ( g1 B ) + USE SIGNAL
      + ROUTED M4 ( 3372 5340 ) RECT ( 11 -12 49 12 ) 
      NEW M4 ( 3357 5340 ) ( 3372 * )
      NEW M3 ( 3357 4743 ) ( * 5340 )
      NEW M2 ( 3357 4743 ) ( 3375 * )
      NEW M4 ( 3372 5340 ) VIA45
      NEW M3 ( 3357 5340 ) VIA34
      NEW M2 ( 3357 4743 ) VIA23
      NEW M1 ( 3375 4743 ) VIA12
      NEW M5 ( 3372 5340 ) ( * 5388 )
      NEW M5 ( 3372 5340 ) RECT ( -12 -24 12 0 )  ;
    - c ( PIN c ) ( g3 B ) + USE SIGNAL
      + ROUTED M4 ( 2853 5340 ) ( 2988 * )
      NEW M3 ( 2853 4779 ) ( * 5340 )
      NEW M2 ( 2835 4779 ) ( 2853 * )
      NEW M4 ( 2988 5340 ) VIA45
      NEW M3 ( 2853 5340 ) VIA34
      NEW M2 ( 2853 4779 ) VIA23
      NEW M1 ( 2835 4779 ) VIA12
      NEW M5 ( 2988 5340 ) ( * 5388 )
      NEW M5 ( 2988 5340 ) RECT ( -12 -24 12 0 )  ;
    - clk ( PIN clk ) ( r2 CLK ) ( r1 CLK ) + USE SIGNAL
      + ROUTED M5 ( 2796 4284 ) ( * 5388 )
      NEW M4 ( 2796 4284 ) ( 2853 * )
      NEW M3 ( 2853 4284 ) ( * 4365 )
      NEW M3 ( 2853 4275 ) ( * 4284 )
      NEW M2 ( 2322 4365 ) ( 2853 * )
      NEW M2 ( 2853 4275 ) ( 2862 * )
      NEW M4 ( 2796 4284 ) VIA45
      NEW M3 ( 2853 4284 ) VIA34
      NEW M2 ( 2853 4365 ) VIA23
      NEW M2 ( 2853 4275 ) VIA23
      NEW M1 ( 2322 4365 ) VIA12
      NEW M1 ( 2862 4275 ) VIA12 ;
    - n1 ( g2 A ) ( g1 Y ) + USE SIGNAL
      + ROUTED M2 ( 3429 4671 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 3393 4509 ) ( * 4671 )
      NEW M2 ( 3393 4671 ) ( 3429 * )
      NEW M2 ( 3375 4509 ) ( 3393 * )
      NEW M2 ( 3393 4671 ) VIA23
      NEW M2 ( 3393 4509 ) VIA23
      NEW M1 ( 3429 4671 ) VIA12
      NEW M1 ( 3375 4509 ) VIA12 ;
    - n2 ( g4 B ) ( g3 A ) ( g2 Y ) + USE SIGNAL
      + ROUTED M3 ( 3465 4365 ) ( * 4707 )
      NEW M3 ( 3465 3699 ) ( * 4365 )
      NEW M2 ( 2727 4707 ) ( 3465 * )
      NEW M2 ( 3465 4365 ) ( 3483 * )
      NEW M2 ( 3465 4707 ) VIA23
      NEW M2 ( 3465 4365 ) VIA23
      NEW M2 ( 3465 3699 ) VIA23
      NEW M1 ( 2727 4707 ) VIA12
      NEW M1 ( 3483 4365 ) VIA12 ;
    - n3 ( r1 D ) ( g3 Y ) + USE SIGNAL
      + ROUTED M3 ( 2781 4545 ) ( * 4671 )
      NEW M2 ( 2781 4671 ) ( 2997 * )
      NEW M2 ( 2457 4545 ) ( 2781 * )
      NEW M2 ( 2781 4671 ) VIA23
      NEW M2 ( 2781 4545 ) VIA23
      NEW M1 ( 2997 4671 ) VIA12
      NEW M1 ( 2457 4545 ) VIA12 ;
    - n4 ( g5 A ) ( g4 Y ) + USE SIGNAL
      + ROUTED M2 ( 3429 1269 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 3429 1269 ) ( * 3627 )
      NEW M2 ( 3429 3627 ) ( 3591 * )
      NEW M2 ( 3429 3627 ) VIA23
      NEW M2 ( 3429 1269 ) VIA23
      NEW M1 ( 3591 3627 ) VIA12
      NEW M1 ( 3429 1269 ) VIA12 ;
    - q1 ( r2 D ) ( r1 QN ) ( g6 A ) + USE SIGNAL
      + ROUTED M2 ( 2997 4275 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 3501 4545 ) ( * 4635 )
      NEW M3 ( 2997 4275 ) ( * 4545 )
      NEW M2 ( 3483 4635 ) ( 3501 * )
      NEW M2 ( 3267 4545 ) ( 3501 * )
      NEW M2 ( 2997 4545 ) ( 3267 * )
      NEW M2 ( 3501 4635 ) VIA23
      NEW M2 ( 3501 4545 ) VIA23
      NEW M2 ( 2997 4545 ) VIA23
      NEW M2 ( 2997 4275 ) VIA23
      NEW M1 ( 3483 4635 ) VIA12
      NEW M1 ( 3267 4545 ) VIA12
      NEW M1 ( 2997 4275 ) VIA12 ;
    - q2 ( r2 QN ) ( g4 A ) + USE SIGNAL
      + ROUTED M3 ( 3645 3591 ) ( * 4095 )
      NEW M2 ( 3645 4095 ) ( 3807 * )
      NEW M2 ( 3645 4095 ) VIA23
      NEW M2 ( 3645 3591 ) VIA23
      NEW M1 ( 3807 4095 ) VIA12 ;
    - y ( PIN y ) ( g5 Y ) + USE SIGNAL
      + ROUTED M4 ( 3501 60 ) RECT ( 8 -12 28 12 ) 
      NEW M4 ( 3468 60 ) ( 3501 * )
      NEW M3 ( 3501 60 ) ( * 1125 )
      NEW M2 ( 3501 1125 ) ( 3645 * )
      NEW M4 ( 3468 60 ) VIA45
      NEW M3 ( 3501 60 ) VIA34
      NEW M2 ( 3501 1125 ) VIA23
      NEW M1 ( 3645 1125 ) VIA12
      NEW M5 ( 3468 60 ) ( * 12 )
      NEW M5 ( 3468 60 ) RECT ( -12 0 12 24 )  ;
    - z ( PIN z ) ( g6 Y ) + USE SIGNAL
      + ROUTED M2 ( 3429 4779 ) RECT ( -41 -9 -5 9 ) 
      NEW M5 ( 3276 5292 ) ( * 5388 )
      NEW M4 ( 3276 5292 ) ( 3429 * )
      NEW M3 ( 3429 4779 ) ( * 5292 )
      NEW M2 ( 3429 4779 ) ( 3591 * )
      NEW M4 ( 3276 5292 ) VIA45
      NEW M3 ( 3429 5292 ) VIA34
      NEW M2 ( 3429 4779 ) VIA23
      NEW M1 ( 3591 4779 ) VIA12 ;
END NETS
END DESIGN
