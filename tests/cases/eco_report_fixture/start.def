VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - clock_buffer_0 BUFx8_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - clock_buffer_1 BUFx16f_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - clock_gate_0 ICGx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clock_buffer_0 A ) + USE CLOCK ;
    - clock_0 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) ( clock_gate_0 CLK ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 Y ) ( flop_0 CLK ) + USE CLOCK ;
    - clock_gated ( clock_gate_0 GCLK ) ( flop_1 CLK ) + USE CLOCK ;
    - enable ( flop_0 QN ) ( inverter_0 A ) ;
    - enable_n ( inverter_0 Y ) ( clock_gate_0 ENA ) ;
    - data_0 ( flop_1 QN ) ( buffer_0 A ) ;
    - data_1 ( buffer_0 Y ) ( inverter_1 A ) ;
    - data_2 ( inverter_1 Y ) ( flop_0 D ) ( flop_1 D ) ;
END NETS
END DESIGN
