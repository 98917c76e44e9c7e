VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpk_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 5238 1080 ) N ;
    - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 6588 1080 ) N ;
    - inverter1 INVx1_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop4 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - flop5 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - flop6 SDFHx1_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - flop7 SDFHx1_ASAP7_75t_R + PLACED ( 5238 1350 ) FS ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 6588 1350 ) FS ;
    - inverter3 INVx1_ASAP7_75t_R + PLACED ( 6750 1350 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - rebuffer0 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1620 ) N ;
    - rebuffer1 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1620 ) N ;
    - rebuffer2 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1620 ) N ;
    - rebuffer3 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1620 ) N ;
    - rebuffer4 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1620 ) N ;
    - rebuffer5 BUFx24_ASAP7_75t_SL + PLACED ( 9288 1620 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - rebuffer6 BUFx24_ASAP7_75t_SL + PLACED ( 1188 1890 ) FS ;
    - rebuffer7 BUFx24_ASAP7_75t_SL + PLACED ( 2808 1890 ) FS ;
    - rebuffer8 BUFx24_ASAP7_75t_SL + PLACED ( 4428 1890 ) FS ;
    - rebuffer9 BUFx24_ASAP7_75t_SL + PLACED ( 6048 1890 ) FS ;
    - rebuffer10 BUFx24_ASAP7_75t_SL + PLACED ( 7668 1890 ) FS ;
    - rebuffer11 BUFx24_ASAP7_75t_SL + PLACED ( 9288 1890 ) FS ;
END COMPONENTS
PINS 18 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 520 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 680 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 840 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1160 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1320 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1480 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1640 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1800 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 1960 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2120 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2280 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2440 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2600 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 12768 2920 ) N ;
END PINS
NETS 22 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop0 QN ) ( inverter0 A ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop1 QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop2 QN ) ( inverter1 A ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop3 SI ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( flop3 QN ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop4 SI ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( flop4 QN ) ( inverter2 A ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop5 SI ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( flop5 QN ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop6 SI ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( flop6 QN ) ( inverter3 A ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop7 SI ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( flop7 QN ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ;
    - data0 ( inverter0 Y ) ( flop0 D ) ( flop1 D ) ;
    - data1 ( inverter1 Y ) ( flop2 D ) ( flop3 D ) ;
    - data2 ( inverter2 Y ) ( flop4 D ) ( flop5 D ) ;
    - data3 ( inverter3 Y ) ( flop6 D ) ( flop7 D ) ;
END NETS
END DESIGN
