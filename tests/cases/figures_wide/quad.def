VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mte_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 56000 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 444 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 55080 FS DO 444 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_engine0 mte_engine + FIXED ( 2000 34000 ) N ;
- u_engine2 mte_engine + FIXED ( 2000 2000 ) FS ;
- channel_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 5000 27000 ) N ;
- channel_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 10000 27000 ) N ;
- channel_buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 15000 27000 ) N ;
- edge_inverter INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS

END DESIGN
