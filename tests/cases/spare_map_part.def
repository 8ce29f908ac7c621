VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_map_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 3 ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - spare_c00_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - spare_c00_tie TIELOx1_ASAP7_75t_R + FIXED ( 2700 1350 ) FS ;
END COMPONENTS
NETS 2 ;
    - clknet_leaf_0_clk_core ( spare_c00_flop0 CLK ) ( spare_c00_flop1 CLK ) + USE CLOCK ;
    - spare_c00_tie_lo ( spare_c00_tie L ) ( spare_c00_flop0 D ) ( spare_c00_flop1 D ) ;
END NETS
END DESIGN
