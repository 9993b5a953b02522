VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;

COMPONENTS 29 ;
    - u_a NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_c SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_e BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_f AO21x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - u_g XOR2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_h NOR2xp33_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - u_i ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_j TIELOx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 6480 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 7020 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_SL + PLACED ( 8100 1080 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - DECAP_2 DECAPx6_ASAP7_75t_SL + PLACED ( 9180 1080 ) N ;
    - u_set0_bank0_u_macro fakeram_256x128 + FIXED ( 9180 1080 ) N ;
    - u_set0_bank1_u_macro fakeram_256x128 + FIXED ( 9720 1080 ) N ;
    - u_set0_bank2_u_macro fakeram_256x128 + FIXED ( 10260 1080 ) N ;
    - u_set0_bank3_u_macro fakeram_256x128 + FIXED ( 10800 1080 ) N ;
    - u_set1_bank0_u_macro fakeram_256x128 + FIXED ( 11340 1080 ) N ;
    - u_set1_bank1_u_macro fakeram_256x128 + FIXED ( 11880 1080 ) N ;
    - u_set1_bank2_u_macro fakeram_256x128 + FIXED ( 12420 1080 ) N ;
    - u_set1_bank3_u_macro fakeram_256x128 + FIXED ( 12960 1080 ) N ;
    - u_set2_bank0_u_macro fakeram_256x128 + FIXED ( 13500 1080 ) N ;
    - u_set2_bank1_u_macro fakeram_256x128 + FIXED ( 14040 1080 ) N ;
    - u_set2_bank2_u_macro fakeram_256x128 + FIXED ( 14580 1080 ) N ;
    - u_set2_bank3_u_macro fakeram_256x128 + FIXED ( 15120 1080 ) N ;
    - u_table_u_macro fakeram_256x64 + FIXED ( 15660 1080 ) N ;
END COMPONENTS

END DESIGN
