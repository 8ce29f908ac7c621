# ---------------------------------------------------------------------------
# skew_no_tree.def  Three flops on the clock port, no tree built
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 5400 5382 ) S ;
    - ll_ev_valid[0] + NET ll_ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 1080 0 ) N ;
    - ll_cong_level[0] + NET ll_cong_level[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 7560 0 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
    - ll_ev_valid[0] ( PIN ll_ev_valid[0] ) ( flop_0 D ) + USE SIGNAL ;
    - stage_0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - stage_1 ( flop_1 QN ) ( flop_2 D ) + USE SIGNAL ;
    - ll_cong_level[0] ( PIN ll_cong_level[0] ) ( flop_2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
