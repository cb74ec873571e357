VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_limits ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - hold_keep_3 HB1xp67_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
