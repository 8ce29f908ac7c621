# ---------------------------------------------------------------------------
# decap_short.def  Two rows with little decap and a boxed-in spare cluster
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - spare_c05_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 324 0 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + FIXED ( 864 0 ) N ;
    - filler_2 FILLER_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - spare_c05_tie TIELOx1_ASAP7_75t_R + FIXED ( 270 270 ) FS ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
END COMPONENTS
END DESIGN
