VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 230000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 10800 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - late_buffer0 BUFx16f_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - late_buffer1 BUFx16f_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - late_buffer2 BUFx16f_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - late_buffer3 BUFx16f_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - tag0 fakeram7_256x34 + FIXED ( 20000 20000 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 10800 ) N ;
    - tag1 fakeram7_256x34 + FIXED ( 60000 20000 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
    - tag2 fakeram7_256x34 + FIXED ( 100000 20000 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 10800 ) N ;
    - tag3 fakeram7_256x34 + FIXED ( 140000 20000 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 10800 ) N ;
    - entry0 fakeram_256x64 + FIXED ( 20000 70000 ) N ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 10800 ) N ;
    - entry1 fakeram_256x64 + FIXED ( 60000 70000 ) N ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 10800 ) N ;
    - entry2 fakeram_256x64 + FIXED ( 100000 70000 ) N ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 10800 ) N ;
    - entry3 fakeram_256x64 + FIXED ( 140000 70000 ) N ;
    - flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
    - heat0 fakeregfile_128x64 + FIXED ( 20000 120000 ) N ;
    - flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 10800 ) N ;
    - flop9 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 10800 ) N ;
    - heat1 fakeregfile_128x64 + FIXED ( 60000 120000 ) N ;
    - flop10 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 10800 ) N ;
    - flop11 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 10800 ) N ;
    - heat2 fakeregfile_128x64 + FIXED ( 100000 120000 ) N ;
    - flop12 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 10800 ) N ;
    - flop13 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 10800 ) N ;
    - heat3 fakeregfile_128x64 + FIXED ( 140000 120000 ) N ;
    - flop14 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 10800 ) N ;
    - flop15 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 10800 ) N ;
    - buffer0 fakeram7_64x256 + FIXED ( 20000 170000 ) N ;
    - flop16 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 10800 ) N ;
    - buffer1 fakeram7_64x256 + FIXED ( 60000 170000 ) N ;
    - flop17 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
    - buffer2 fakeram7_64x256 + FIXED ( 100000 170000 ) N ;
    - flop18 DFFHQNx1_ASAP7_75t_R + PLACED ( 22680 10800 ) N ;
    - buffer3 fakeram7_64x256 + FIXED ( 140000 170000 ) N ;
    - flop19 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 10800 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 1000 0 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( late_buffer0 A ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) ( flop8 CLK ) ( flop9 CLK ) ( flop10 CLK ) ( flop11 CLK ) ( flop12 CLK ) ( flop13 CLK ) ( flop14 CLK ) ( flop15 CLK ) ( flop16 CLK ) ( flop17 CLK ) ( flop18 CLK ) ( flop19 CLK ) + USE SIGNAL ;
    - late_net1 ( late_buffer0 Y ) ( late_buffer1 A ) + USE SIGNAL ;
    - late_net2 ( late_buffer1 Y ) ( late_buffer2 A ) + USE SIGNAL ;
    - late_net3 ( late_buffer2 Y ) ( late_buffer3 A ) + USE SIGNAL ;
    - late_clock ( late_buffer3 Y ) ( tag0 clk ) ( tag1 clk ) ( tag2 clk ) ( tag3 clk ) ( entry0 clk ) ( entry1 clk ) ( entry2 clk ) ( entry3 clk ) ( heat0 rclk ) ( heat0 wclk ) ( heat1 rclk ) ( heat1 wclk ) ( heat2 rclk ) ( heat2 wclk ) ( heat3 rclk ) ( heat3 wclk ) ( buffer0 clk ) ( buffer1 clk ) ( buffer2 clk ) ( buffer3 clk ) + USE SIGNAL ;
    - data_flop0 ( flop0 QN ) ( tag0 addr_in[0] ) + USE SIGNAL ;
    - data_flop1 ( flop1 QN ) ( tag1 addr_in[0] ) + USE SIGNAL ;
    - data_flop2 ( flop2 QN ) ( tag2 addr_in[0] ) + USE SIGNAL ;
    - data_flop3 ( flop3 QN ) ( tag3 addr_in[0] ) + USE SIGNAL ;
    - data_flop4 ( flop4 QN ) ( entry0 addr_in[0] ) + USE SIGNAL ;
    - data_flop5 ( flop5 QN ) ( entry1 addr_in[0] ) + USE SIGNAL ;
    - data_flop6 ( flop6 QN ) ( entry2 addr_in[0] ) + USE SIGNAL ;
    - data_flop7 ( flop7 QN ) ( entry3 addr_in[0] ) + USE SIGNAL ;
    - data_flop8 ( flop8 QN ) ( heat0 raddr_in[0] ) + USE SIGNAL ;
    - data_flop9 ( flop9 QN ) ( heat0 waddr_in[0] ) + USE SIGNAL ;
    - data_flop10 ( flop10 QN ) ( heat1 raddr_in[0] ) + USE SIGNAL ;
    - data_flop11 ( flop11 QN ) ( heat1 waddr_in[0] ) + USE SIGNAL ;
    - data_flop12 ( flop12 QN ) ( heat2 raddr_in[0] ) + USE SIGNAL ;
    - data_flop13 ( flop13 QN ) ( heat2 waddr_in[0] ) + USE SIGNAL ;
    - data_flop14 ( flop14 QN ) ( heat3 raddr_in[0] ) + USE SIGNAL ;
    - data_flop15 ( flop15 QN ) ( heat3 waddr_in[0] ) + USE SIGNAL ;
    - data_flop16 ( flop16 QN ) ( buffer0 addr_in[0] ) + USE SIGNAL ;
    - data_flop17 ( flop17 QN ) ( buffer1 addr_in[0] ) + USE SIGNAL ;
    - data_flop18 ( flop18 QN ) ( buffer2 addr_in[0] ) + USE SIGNAL ;
    - data_flop19 ( flop19 QN ) ( buffer3 addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
