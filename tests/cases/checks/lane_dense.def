# ==============================================================================
# lane_dense.def Dense lane rows with a high SLVT share
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epm_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 540 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell0 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
- cell1 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
- cell2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
- cell3 BUFx2_ASAP7_75t_L + PLACED ( 918 0 ) N ;
- cell4 BUFx2_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
- cell5 BUFx2_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
- cell6 BUFx2_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
- cell7 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- cell8 BUFx2_ASAP7_75t_SL + PLACED ( 270 270 ) FS ;
- cell9 BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
- cell10 BUFx2_ASAP7_75t_L + PLACED ( 810 270 ) FS ;
- cell11 BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- cell12 BUFx2_ASAP7_75t_L + PLACED ( 1350 270 ) FS ;
- cell13 BUFx2_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
END COMPONENTS
END DESIGN
