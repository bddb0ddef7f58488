VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 8 ;
    - VIA89_4 + RECT M8 ( -500 -500 ) ( 500 500 ) + RECT V8 ( -300 -300 ) ( -200 -200 ) + RECT V8 ( 200 -300 ) ( 300 -200 )
      + RECT V8 ( -300 200 ) ( -200 300 ) + RECT V8 ( 200 200 ) ( 300 300 ) + RECT M9 ( -1000 -500 ) ( 1000 500 ) ;
    - VIA78_2 + VIARULE M8_M7 + CUTSIZE 50 50 + LAYERS M7 V7 M8 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA67_2 + VIARULE M7_M6 + CUTSIZE 50 50 + LAYERS M6 V6 M7 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA56_2 + VIARULE M6_M5 + CUTSIZE 50 50 + LAYERS M5 V5 M6 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA45_2 + VIARULE M5_M4 + CUTSIZE 50 50 + LAYERS M4 V4 M5 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA34_2 + VIARULE M4_M3 + CUTSIZE 50 50 + LAYERS M3 V3 M4 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA23_2 + VIARULE M3_M2 + CUTSIZE 50 50 + LAYERS M2 V2 M3 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 2 1 ;
    - VIA12_RAIL + VIARULE M2_M1 + CUTSIZE 50 50 + LAYERS M1 V1 M2 + CUTSPACING 50 50 + ENCLOSURE 0 0 0 0 + ROWCOL 1 400 ;
END VIAS
COMPONENTS 4 ;
    - u_block blk + FIXED ( 40000 40000 ) N ;
    - cell_west CELL1 + PLACED ( 39500 79865 ) N ;
    - cell_east CELL1 + PLACED ( 59500 79865 ) FS ;
    - fill_0 FILL1 + PLACED ( 45000 79865 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW M8 1000 + SHAPE STRIPE ( 40000 50000 ) ( 60000 50000 )
      NEW M8 1000 + SHAPE STRIPE ( 30000 80000 ) ( 70000 80000 )
      NEW M8 0 + SHAPE STRIPE ( 50000 50000 ) VIA89_4
      NEW M8 0 + SHAPE STRIPE ( 50000 80000 ) VIA89_4
      NEW M7 0 ( 45000 50000 ) VIA78_2
      NEW M6 0 ( 45000 50000 ) VIA67_2
      NEW M5 0 ( 45000 50000 ) VIA56_2
      NEW M7 0 ( 55000 50000 ) VIA78_2
      NEW M6 0 ( 55000 50000 ) VIA67_2
      NEW M5 0 ( 55000 50000 ) VIA56_2
      NEW M7 0 ( 30000 80000 ) VIA78_2
      NEW M6 0 ( 30000 80000 ) VIA67_2
      NEW M5 0 ( 30000 80000 ) VIA56_2
      NEW M4 0 ( 30000 80000 ) VIA45_2
      NEW M3 0 ( 30000 80000 ) VIA34_2
      NEW M2 0 ( 30000 80000 ) VIA23_2
      NEW M7 0 ( 70000 80000 ) VIA78_2
      NEW M6 0 ( 70000 80000 ) VIA67_2
      NEW M5 0 ( 70000 80000 ) VIA56_2
      NEW M4 0 ( 70000 80000 ) VIA45_2
      NEW M3 0 ( 70000 80000 ) VIA34_2
      NEW M2 0 ( 70000 80000 ) VIA23_2
      NEW M1 100 + SHAPE FOLLOWPIN ( 30000 80000 ) ( 70000 80000 )
      NEW M2 100 + SHAPE FOLLOWPIN ( 30000 80000 ) ( 70000 80000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 50000 80000 ) VIA12_RAIL ;
END SPECIALNETS
END DESIGN
