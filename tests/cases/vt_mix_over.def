# ---------------------------------------------------------------------------
# vt_mix_over.def  Placed cells with 8 of 18 in SLVT
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 20 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - cell_4 NAND2xp5_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - cell_5 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - cell_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 3672 1080 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 4968 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - cell_11 INVx1_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - cell_12 INVx1_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - cell_13 BUFx2_ASAP7_75t_L + PLACED ( 6696 1080 ) N ;
    - cell_14 BUFx2_ASAP7_75t_L + PLACED ( 7128 1080 ) N ;
    - cell_15 BUFx2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - cell_16 SDFHx1_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - cell_17 SDFHx1_ASAP7_75t_R + PLACED ( 8424 1080 ) N ;
    - cell_18 TAPCELL_ASAP7_75t_L + PLACED ( 8856 1080 ) N ;
    - cell_19 TAPCELL_ASAP7_75t_L + PLACED ( 9288 1080 ) N ;
END COMPONENTS
END DESIGN
