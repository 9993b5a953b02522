VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram_256x64 + FIXED ( 2000 4000 ) N ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 30000 2000 ) N ;
END COMPONENTS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M2 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M3 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M4 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M5 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M6 RECT ( 87500 37500 ) ( 100000 50000 ) ;
    - LAYER M7 RECT ( 87500 37500 ) ( 100000 50000 ) ;
END BLOCKAGES
END DESIGN
