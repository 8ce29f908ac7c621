# ---------------------------------------------------------------------------
# channels_part.def  Partition with its macros and a few cells
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108054 95040 ) ;
COMPONENTS 28 ;
    - u_macro_0 fakeregfile_128x64 + FIXED ( 4000 57240 ) N ;
    - u_macro_1 fakeregfile_128x64 + FIXED ( 16000 57240 ) N ;
    - u_macro_2 fakeregfile_128x64 + FIXED ( 28000 57240 ) N ;
    - u_macro_3 fakeregfile_128x64 + FIXED ( 40000 57240 ) N ;
    - u_macro_4 fakeregfile_128x64 + FIXED ( 52000 57240 ) N ;
    - u_macro_5 fakeregfile_128x64 + FIXED ( 64000 57240 ) N ;
    - u_macro_6 fakeregfile_128x64 + FIXED ( 76000 57240 ) N ;
    - u_macro_7 fakeregfile_128x64 + FIXED ( 88000 57240 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 4000 2000 ) N ;
    - u_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2000 ) N ;
    - u_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
    - u_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 7000 2000 ) N ;
    - u_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2000 ) N ;
    - u_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
    - u_flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 10000 2000 ) N ;
    - u_flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 11000 2000 ) N ;
    - u_flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 12000 2000 ) N ;
    - u_flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 13000 2000 ) N ;
    - u_flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2000 ) N ;
    - u_flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 15000 2000 ) N ;
    - u_flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 16000 2000 ) N ;
    - u_flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 17000 2000 ) N ;
    - u_flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 18000 2000 ) N ;
    - u_flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 19000 2000 ) N ;
    - u_flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
    - u_flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 21000 2000 ) N ;
END COMPONENTS
END DESIGN
