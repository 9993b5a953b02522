VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 20 ;
    - u_sched.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_sched._05_ INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_sched._06_ INVx1_ASAP7_75t_R + PLACED ( 3500 0 ) N ;
    - hold12 HB1xp67_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_compute_loop.u_bfly._01_ NAND2x1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - u_compute_loop.g_lane\[0\].u_lane._01_ INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_compute_loop._07_ AND2x2_ASAP7_75t_SL + PLACED ( 6500 0 ) N ;
    - u_top_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - _08_ TIELOx1_ASAP7_75t_L + PLACED ( 7500 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - clkbuf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - port_buffer1 BUFx4_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - spare_c0r0_0_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 13000 270 ) FS ;
    - spare_c0r0_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 14500 270 ) FS ;
    - spare_c0r0_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 15000 270 ) FS ;
    - spare_c0r0_0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 15500 270 ) FS ;
    - spare_c0r0_0_delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 16000 270 ) FS ;
END COMPONENTS
NETS 5 ;
    - q ( u_sched.state$_DFF_P_ QN ) ( rebuffer3 A ) ( hold12 A )
      ( u_sched._05_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 500 ) ( 3000 * ) ;
    - q_late ( hold12 Y ) ( u_sched._06_ A ) + USE SIGNAL ;
    - a ( PIN a ) ( port_buffer1 A ) + USE SIGNAL ;
    - b ( port_buffer1 Y ) ( u_compute_loop.g_lane\[0\].u_lane._01_ A ) + USE SIGNAL ;
    - spare_c0r0_0_lo ( spare_c0r0_0_tielo L ) ( spare_c0r0_0_nand2_0 A ) ( spare_c0r0_0_nand2_0 B )
      ( spare_c0r0_0_sdfh_0 CLK ) ( spare_c0r0_0_sdfh_0 D ) ( spare_c0r0_0_sdfh_0 SE ) ( spare_c0r0_0_sdfh_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
