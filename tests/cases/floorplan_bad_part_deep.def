# ---------------------------------------------------------------------------
# floorplan_bad_part_deep.def  Deep partition floorplan that breaks its targets
# ---------------------------------------------------------------------------
# The south row of macro pairs stands 1.35 um under the north row, and one
# north pin lies in the west half of the edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77004 133650 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1386 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1386 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 132300 N DO 1386 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 9936 95856 ) FN ;
    - u_lane0.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 25326 95856 ) N ;
    - u_lane1.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 43632 95856 ) FN ;
    - u_lane1.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 59022 95856 ) N ;
    - u_lane2.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 9936 60906 ) FN ;
    - u_lane2.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 25326 60906 ) N ;
    - u_lane3.u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 43632 60906 ) FN ;
    - u_lane3.u_bank.u_ram_b.u_macro fakeregfile_128x64 + FIXED ( 59022 60906 ) N ;
END COMPONENTS
PINS 3 ;
    - ll_ev_valid[0] + NET ll_ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 1161 192 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 60009 133458 ) N ;
    - csr_req_valid + NET csr_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -192 ) ( 9 192 )
        + FIXED ( 20025 133458 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
