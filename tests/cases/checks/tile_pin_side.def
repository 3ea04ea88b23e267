VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssa_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5724 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 66 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 66 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- flop1 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) N ;
- flop2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- flop3 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
END COMPONENTS
PINS 19 ;
- act_in[0] + NET act_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 1296 2700 ) N ;
- act_out[0] + NET act_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 5724 2376 ) N ;
- psum_in[0] + NET psum_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 1944 2700 ) N ;
- psum_out[0] + NET psum_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 1944 0 ) N ;
- wgt_in[0] + NET wgt_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -84 ) ( 12 0 ) + PLACED ( 2592 2700 ) N ;
- wgt_out[0] + NET wgt_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 2592 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1104 ) N ;
- stall + NET stall + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1152 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1200 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1248 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1296 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1344 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1392 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1440 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1488 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1536 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 1584 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( -144 -12 ) ( 144 12 ) + FIXED ( 2862 1620 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M6 ( -144 -12 ) ( 144 12 ) + FIXED ( 2862 1080 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD )
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 4644 1620 )
    NEW M6 288 + SHAPE STRIPE ( 2862 1080 ) ( 2862 1620 )
  + USE POWER ;
- VSS ( PIN VSS )
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4644 1080 )
    NEW M6 288 + SHAPE STRIPE ( 2862 1080 ) ( 2862 1620 )
  + USE GROUND ;
END SPECIALNETS
NETS 17 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
- act_in[0] ( PIN act_in[0] ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- scan_out[0] ( flop0 QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
- scan_out[1] ( flop1 QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
- scan_out[2] ( flop2 QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) ;
- scan_out[3] ( flop3 QN ) ( PIN scan_out[3] ) ;
- act_out[0] ( PIN act_out[0] ) ;
- psum_in[0] ( PIN psum_in[0] ) ;
- psum_out[0] ( PIN psum_out[0] ) ;
- wgt_in[0] ( PIN wgt_in[0] ) ;
- wgt_out[0] ( PIN wgt_out[0] ) ;
- stall ( PIN stall ) ;
END NETS
END DESIGN
