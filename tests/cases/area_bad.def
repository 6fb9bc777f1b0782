VERSION 5.8 ;
DESIGN area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 core 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- logic1 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
- logic2 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
