VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hogfish_cmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 127440 ) ;
COMPONENTS 15 ;
    - g_lane\[0\].u_counter_lane.g_bank\[0\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 12000 2160 ) N ;
    - g_lane\[0\].u_counter_lane.g_bank\[1\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 12000 91680 ) N ;
    - g_lane\[1\].u_counter_lane.g_bank\[0\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 22368 2160 ) N ;
    - g_lane\[1\].u_counter_lane.g_bank\[1\].u_ram.u_ram fakeregfile_128x64 + FIXED ( 22368 91680 ) N ;
    - g_lane\[0\].u_counter_lane.a_data\[0\]\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 50000 ) N ;
    - g_lane\[0\].u_counter_lane.a_data\[0\]\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 70000 ) FS ;
    - g_lane\[1\].u_counter_lane.a_data\[0\]\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25000 50000 ) N ;
    - g_meter\[0\].u_meter_lane/u_committed.last$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 60000 ) N ;
    - clkbuf_leaf_1_clk BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 15000 60000 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 15500 70000 ) N ;
    - macro_clock7 BUFx6f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 25500 40000 ) N ;
    - rebuffer5 BUFx2_ASAP7_75t_R
      + PLACED ( 17000 45000 ) N ;
    - _100_ AND2x2_ASAP7_75t_R + PLACED ( 25000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 16000 60000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 10500 40000 ) N ;
END COMPONENTS
END DESIGN
