VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- _12_ INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- _12__1 TIEHIx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- hold3 HB1xp67_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- hold4 AND2x2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
- spare_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
- FILLER_0_100 FILLER_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS

END DESIGN
