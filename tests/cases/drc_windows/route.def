VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
NETS 2 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 35000 * )
      NEW M3 ( 35000 5000 ) ( * 15000 )
      NEW M2 ( 35000 15000 ) RECT ( -90 -90 90 90 ) ;
    - n2 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 85000 45000 ) ( 95000 * ) ;
END NETS
END DESIGN
