VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
COMPONENTS 5 ;
    - u_sched.state_a$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_sched.state_b$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 2970 ) FS ;
    - u_ring_node.count$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 31000 2970 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
