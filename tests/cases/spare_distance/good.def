VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
COMPONENTS 9 ;
    - u_sched.state_a$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_sched.state_b$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 2970 ) FS ;
    - u_ring_node.count$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 31000 2970 ) FS ;
    - spare_c0r0_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - spare_c0r0_0_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - spare_c0r0_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - spare_c1r0_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 48000 540 ) N ;
    - spare_c1r0_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 47000 540 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c0r0_0_lo ( spare_c0r0_0_tielo L ) ( spare_c0r0_0_nand2_0 A ) ( spare_c0r0_0_nand2_0 B )
      ( spare_c0r0_0_sdfh_0 CLK ) ( spare_c0r0_0_sdfh_0 D ) ( spare_c0r0_0_sdfh_0 SE ) ( spare_c0r0_0_sdfh_0 SI ) + USE SIGNAL ;
    - spare_c1r0_0_lo ( spare_c1r0_0_tielo L ) ( spare_c1r0_0_nand2_0 A ) ( spare_c1r0_0_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
