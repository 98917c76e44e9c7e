VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
COMPONENTS 9 ;
    - u_slice0 rpk_slice + FIXED ( 0 60000 ) N ;
    - u_slice1 rpk_slice + FIXED ( 130000 60000 ) FN ;
    - u_slice2 rpk_slice + FIXED ( 0 0 ) FS ;
    - u_slice3 rpk_slice + FIXED ( 200000 0 ) S ;
    - g_keyq_0 fakeram_256x128 + FIXED ( 105000 42000 ) W ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 45000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 45000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 255000 45000 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 40000 45000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 0 50004 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 0 51012 ) N ;
    - ws_rel_valid + NET ws_rel_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -192 ) ( 16 0 ) + FIXED ( 150016 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + FIXED ( 0 52020 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M1 RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M2 RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M3 RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M4 RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M5 RECT ( 250000 42000 ) ( 274000 66000 ) ;
    - LAYER M6 RECT ( 250000 42000 ) ( 274000 66000 ) ;
END BLOCKAGES
NETS 6 ;
    - scan_in[32] ( PIN scan_in[32] ) ( flop0 SI ) ;
    - chain0 ( flop0 QN ) ( flop1 SI ) + ROUTED M3 ( 20000 45000 ) ( 260000 * ) ;
    - scan_out[32] ( PIN scan_out[32] ) ( flop1 QN ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ;
    - ws_rel_valid ( PIN ws_rel_valid ) ( buffer0 A ) + ROUTED M8 ( 150016 99000 ) ( 255000 * ) ;
    - tied ( tie0 L ) ( flop0 D ) ( flop1 D ) ;
END NETS
END DESIGN
