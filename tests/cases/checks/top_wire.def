# ==============================================================================
# top_wire.def  Top with a routed M7 signal wire on a reserved band
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN batting_epm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88704 30000 ) ;
TRACKS X 16 DO 1386 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 468 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- u_lane0 epm_lane + FIXED ( 0 0 ) N ;
- u_lane1 epm_lane + FIXED ( 25000 0 ) N ;
- u_lane2 epm_lane + FIXED ( 50000 0 ) N ;
- u_lane3 epm_lane + FIXED ( 75000 0 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
- LAYER M7 RECT ( 4912 0 ) ( 9840 30000 ) ;
- LAYER M7 RECT ( 19696 0 ) ( 24624 30000 ) ;
- LAYER M7 RECT ( 34480 0 ) ( 39408 30000 ) ;
- LAYER M7 RECT ( 49264 0 ) ( 54192 30000 ) ;
- LAYER M7 RECT ( 64048 0 ) ( 68976 30000 ) ;
- LAYER M7 RECT ( 78832 0 ) ( 83760 30000 ) ;
END BLOCKAGES
NETS 1 ;
- stray_signal
  + ROUTED M7 ( 7376 2000 ) ( 7376 28000 ) ;
END NETS
END DESIGN
