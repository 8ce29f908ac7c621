# ---------------------------------------------------------------------------
# floorplan_bad_part.def  Partition layout that breaks the floorplan targets
# ---------------------------------------------------------------------------
# Lane 1's macro A stands upright, port 1's valid pin lies west of port 0's,
# one flop has no scan twin and three scan inputs lead nowhere.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102060 95040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 93690 N DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_lane0.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 1404 57264 ) FN ;
    - u_lane0.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 16794 57264 ) N ;
    - u_lane1.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 26568 57264 ) N ;
    - u_lane1.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 41958 57264 ) N ;
    - u_lane2.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 51732 57264 ) FN ;
    - u_lane2.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 67122 57264 ) N ;
    - u_lane3.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 76896 57264 ) FN ;
    - u_lane3.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 92286 57264 ) N ;
    - chained_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 11 ;
    - ll_ev_valid[0] + NET ll_ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 50000 192 ) N ;
    - ll_ev_valid[1] + NET ll_ev_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 10000 192 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 99117 94848 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 95000 94848 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 96000 94848 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 95216 94848 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 96216 94848 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 95432 94848 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 96432 94848 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 95648 94848 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 96648 94848 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( chained_flop CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chained_flop SI ) + USE SIGNAL ;
    - chain_0 ( chained_flop QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
