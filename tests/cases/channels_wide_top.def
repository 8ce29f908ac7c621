# ---------------------------------------------------------------------------
# channels_wide_top.def  Top with P0 and P1 14 um apart
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpin_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600210 109350 ) ;
COMPONENTS 18 ;
    - u_part0 fpin_part + FIXED ( 3940 2160 ) N ;
    - u_part1 fpin_part + FIXED ( 125994 2160 ) N ;
    - u_part2 fpin_part + FIXED ( 376030 2160 ) N ;
    - u_part3 fpin_part + FIXED ( 492084 2160 ) N ;
    - u_rec_ram_0 fakeram_256x128 + FIXED ( 243120 2160 ) N ;
    - u_rec_ram_1 fakeram_256x128 + FIXED ( 278826 2160 ) N ;
    - u_rec_ram_2 fakeram_256x128 + FIXED ( 314532 2160 ) N ;
    - u_rec_ram_3 fakeram_256x128 + FIXED ( 350238 2160 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 10000 100000 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 10432 100000 ) N ;
    - u_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 10864 100000 ) N ;
    - u_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 11296 100000 ) N ;
    - u_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 11728 100000 ) N ;
    - u_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 12160 100000 ) N ;
    - u_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 12592 100000 ) N ;
    - u_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 13024 100000 ) N ;
    - u_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 13456 100000 ) N ;
    - u_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 13888 100000 ) N ;
END COMPONENTS
END DESIGN
