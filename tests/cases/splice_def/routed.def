VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - a INVx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - b INVx2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - c INVx2_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL ;
    - n2 ( b Y ) ( c A ) + USE SIGNAL
      + ROUTED M3 ( 3100 1050 ) ( * 2050 )
      NEW M2 ( 3100 2050 ) ( 5100 * ) ;
    - n\[3\] ( c Y ) ( a A ) + USE SIGNAL ;
END NETS
END DESIGN
