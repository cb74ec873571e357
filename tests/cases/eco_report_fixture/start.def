VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clock_buffer_0 BUFx8_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
