VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
TRACKS X 116 DO 80 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 29 STEP 80 LAYER Pad ;
TRACKS X 116 DO 80 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 29 STEP 80 LAYER M9 ;
TRACKS X 116 DO 80 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 29 STEP 80 LAYER M8 ;
TRACKS X 16 DO 101 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 38 STEP 64 LAYER M7 ;
TRACKS X 60 DO 134 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 38 STEP 64 LAYER M6 ;
TRACKS X 12 DO 135 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 51 STEP 48 LAYER M5 ;
TRACKS X 45 DO 179 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 51 STEP 48 LAYER M4 ;
TRACKS X 9 DO 180 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 68 STEP 36 LAYER M3 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 9 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 8 STEP 270 LAYER M2 ;
TRACKS X 9 DO 180 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 68 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 11 STEP 570 ;
GCELLGRID Y 0 DO 4 STEP 570 ;
COMPONENTS 4 ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M1 ( 0 -9 ) ( 200 9 )
        + FIXED ( 1080 1350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M1 ( 0 -9 ) ( 200 9 )
        + FIXED ( 1080 1080 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2700 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1932 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4812 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 5400 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 5400 1080 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( r2 CLK ) ( r1 CLK ) ( r0 CLK ) + USE SIGNAL
      + ROUTED M4 ( 2493 60 ) ( 2700 * )
      NEW M3 ( 2493 1161 ) ( * 1197 )
      NEW M3 ( 2493 1125 ) ( * 1161 )
      NEW M3 ( 2493 60 ) ( * 1125 )
      NEW M2 ( 2493 1197 ) ( 4401 * )
      NEW M2 ( 1404 1161 ) ( 2493 * )
      NEW M2 ( 2484 1125 ) ( 2493 * )
      NEW M4 ( 2700 60 ) VIA45
      NEW M3 ( 2493 60 ) VIA34
      NEW M2 ( 2493 1197 ) VIA23
      NEW M2 ( 2493 1161 ) VIA23
      NEW M2 ( 2493 1125 ) VIA23
      NEW M1 ( 4401 1197 ) VIA12
      NEW M1 ( 1404 1161 ) VIA12
      NEW M1 ( 2484 1125 ) VIA12
      NEW M5 ( 2700 60 ) ( * 12 )
      NEW M5 ( 2700 60 ) RECT ( -12 0 12 24 )  ;
    - din ( PIN din ) ( r0 D ) + USE SIGNAL
      + ROUTED M4 ( 1557 60 ) ( 1932 * )
      NEW M3 ( 1557 60 ) ( * 1125 )
      NEW M2 ( 1539 1125 ) ( 1557 * )
      NEW M4 ( 1932 60 ) VIA45
      NEW M3 ( 1557 60 ) VIA34
      NEW M2 ( 1557 1125 ) VIA23
      NEW M1 ( 1539 1125 ) VIA12
      NEW M5 ( 1932 60 ) ( * 12 )
      NEW M5 ( 1932 60 ) RECT ( -12 0 12 24 )  ;
    - dout ( PIN dout ) ( r2 QN ) + USE SIGNAL
      + ROUTED M4 ( 4833 60 ) RECT ( 8 -12 40 12 ) 
      NEW M4 ( 4812 60 ) ( 4833 * )
      NEW M3 ( 4833 60 ) ( * 1125 )
      NEW M2 ( 4833 1125 ) ( 5373 * )
      NEW M4 ( 4812 60 ) VIA45
      NEW M3 ( 4833 60 ) VIA34
      NEW M2 ( 4833 1125 ) VIA23
      NEW M1 ( 5373 1125 ) VIA12
      NEW M5 ( 4812 60 ) ( * 12 )
      NEW M5 ( 4812 60 ) RECT ( -12 0 12 24 )  ;
    - n1 ( r1 D ) ( r0 QN ) + USE SIGNAL
      + ROUTED M2 ( 2349 1305 ) ( 2619 * )
      NEW M1 ( 2619 1305 ) VIA12
      NEW M1 ( 2349 1305 ) VIA12 ;
    - n2 ( r1 QN ) ( b0 A ) + USE SIGNAL
      + ROUTED M3 ( 3465 1125 ) ( * 1161 )
      NEW M2 ( 3465 1161 ) ( 3483 * )
      NEW M2 ( 3429 1125 ) ( 3465 * )
      NEW M2 ( 3465 1161 ) VIA23
      NEW M2 ( 3465 1125 ) VIA23
      NEW M1 ( 3483 1161 ) VIA12
      NEW M1 ( 3429 1125 ) VIA12 ;
    - n3 ( r2 D ) ( b0 Y ) + USE SIGNAL
      + ROUTED M2 ( 3699 1125 ) ( 4563 * )
      NEW M1 ( 4563 1125 ) VIA12
      NEW M1 ( 3699 1125 ) VIA12 ;
END NETS
END DESIGN
