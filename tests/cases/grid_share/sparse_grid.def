VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 1008 0 ) ( 1008 20000 )
    NEW M7 544 + SHAPE STRIPE ( 13296 0 ) ( 13296 20000 )
    NEW M7 544 + SHAPE STRIPE ( 25584 0 ) ( 25584 20000 )
    NEW M7 544 + SHAPE STRIPE ( 37872 0 ) ( 37872 20000 )
    NEW M6 544 + SHAPE STRIPE ( 0 1008 ) ( 40000 1008 )
    NEW M6 544 + SHAPE STRIPE ( 0 13296 ) ( 40000 13296 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 7152 0 ) ( 7152 20000 )
    NEW M7 544 + SHAPE STRIPE ( 19440 0 ) ( 19440 20000 )
    NEW M7 544 + SHAPE STRIPE ( 31728 0 ) ( 31728 20000 )
    NEW M6 544 + SHAPE STRIPE ( 0 7152 ) ( 40000 7152 )
    NEW M6 544 + SHAPE STRIPE ( 0 19440 ) ( 40000 19440 )
  ;
END SPECIALNETS
END DESIGN
