# ---------------------------------------------------------------------------
# skew_block_late.def  Top whose block copy is clocked far after its flops
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 16200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 550 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 550 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1350 ) FS ;
    - u_part0 fpin_part + FIXED ( 2160 3240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 16200 16182 ) S ;
    - ll_ev_valid + NET ll_ev_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 18 ) + PLACED ( 3348 0 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( clock_root A ) + USE SIGNAL ;
    - clock_leaf ( clock_root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( u_part0 clk_core ) + USE SIGNAL ;
    - ll_ev_valid ( PIN ll_ev_valid ) ( u_part0 ll_ev_valid ) ( flop_0 D ) + USE SIGNAL ;
    - stage_0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - stage_1 ( flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
