VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - clock_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clock_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - clock_buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - clock_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - clock_buffer4 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - clock_buffer5 BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - hold0 BUFx2_ASAP7_75t_SL + PLACED ( 5400 1350 ) FS ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 9720 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 1000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clock_buffer0 A ) ( flop_b CLK ) + USE SIGNAL ;
    - clock_net1 ( clock_buffer0 Y ) ( clock_buffer1 A ) + USE SIGNAL ;
    - clock_net2 ( clock_buffer1 Y ) ( clock_buffer2 A ) + USE SIGNAL ;
    - clock_net3 ( clock_buffer2 Y ) ( clock_buffer3 A ) + USE SIGNAL ;
    - clock_net4 ( clock_buffer3 Y ) ( clock_buffer4 A ) + USE SIGNAL ;
    - clock_net5 ( clock_buffer4 Y ) ( clock_buffer5 A ) + USE SIGNAL ;
    - clock_net6 ( clock_buffer5 Y ) ( flop_a CLK ) + USE SIGNAL ;
    - data_b ( flop_b QN ) ( hold0 A ) + USE SIGNAL ;
    - data_hold ( hold0 Y ) ( hold1 A ) + USE SIGNAL ;
    - data_a ( hold1 Y ) ( flop_a D ) + USE SIGNAL ;
    - data_back ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
END NETS
END DESIGN
