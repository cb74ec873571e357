VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 3780 270 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clock_buffer_0 BUFx12_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
