VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 3 ;
    - u_buffer0 buffer_ram + FIXED ( 0 30000 ) FN ;
    - u_buffer1 buffer_ram + FIXED ( 30000 30000 ) N ;
    - u_table table_ram + FIXED ( 40000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 35000 * )
      NEW M3 ( 35000 5000 ) ( * 15000 ) ;
END NETS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 75000 30000 ) ( 100000 50000 ) ;
    - PLACEMENT RECT ( 20000 30000 ) ( 30000 50000 ) ;
END BLOCKAGES
END DESIGN
