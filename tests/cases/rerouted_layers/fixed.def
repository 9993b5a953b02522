VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - n1 ( a Y ) ( s A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 400 * ) VIA23
      NEW M3 ( 400 200 ) ( * 700 ) ;
    - n2 ( s Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 300 300 ) ( 900 * ) ;
    - n3 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 100 900 ) ( 500 * ) ;
END NETS
END DESIGN
