VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 900 * ) VIA12
      NEW M2 ( 900 200 ) ( * 600 ) ;
    - n3 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 100 900 ) ( 500 * ) ;
END NETS
END DESIGN
