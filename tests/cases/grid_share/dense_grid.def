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
    NEW M7 544 + SHAPE STRIPE ( 4080 0 ) ( 4080 20000 )
    NEW M7 544 + SHAPE STRIPE ( 7152 0 ) ( 7152 20000 )
    NEW M7 544 + SHAPE STRIPE ( 10224 0 ) ( 10224 20000 )
    NEW M7 544 + SHAPE STRIPE ( 13296 0 ) ( 13296 20000 )
    NEW M7 544 + SHAPE STRIPE ( 16368 0 ) ( 16368 20000 )
    NEW M7 544 + SHAPE STRIPE ( 19440 0 ) ( 19440 20000 )
    NEW M7 544 + SHAPE STRIPE ( 22512 0 ) ( 22512 20000 )
    NEW M7 544 + SHAPE STRIPE ( 25584 0 ) ( 25584 20000 )
    NEW M7 544 + SHAPE STRIPE ( 28656 0 ) ( 28656 20000 )
    NEW M7 544 + SHAPE STRIPE ( 31728 0 ) ( 31728 20000 )
    NEW M7 544 + SHAPE STRIPE ( 34800 0 ) ( 34800 20000 )
    NEW M7 544 + SHAPE STRIPE ( 37872 0 ) ( 37872 20000 )
    NEW M6 544 + SHAPE STRIPE ( 0 1008 ) ( 40000 1008 )
    NEW M6 544 + SHAPE STRIPE ( 0 4080 ) ( 40000 4080 )
    NEW M6 544 + SHAPE STRIPE ( 0 7152 ) ( 40000 7152 )
    NEW M6 544 + SHAPE STRIPE ( 0 10224 ) ( 40000 10224 )
    NEW M6 544 + SHAPE STRIPE ( 0 13296 ) ( 40000 13296 )
    NEW M6 544 + SHAPE STRIPE ( 0 16368 ) ( 40000 16368 )
    NEW M6 544 + SHAPE STRIPE ( 0 19440 ) ( 40000 19440 )
  ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 2544 0 ) ( 2544 20000 )
    NEW M7 544 + SHAPE STRIPE ( 5616 0 ) ( 5616 20000 )
    NEW M7 544 + SHAPE STRIPE ( 8688 0 ) ( 8688 20000 )
    NEW M7 544 + SHAPE STRIPE ( 11760 0 ) ( 11760 20000 )
    NEW M7 544 + SHAPE STRIPE ( 14832 0 ) ( 14832 20000 )
    NEW M7 544 + SHAPE STRIPE ( 17904 0 ) ( 17904 20000 )
    NEW M7 544 + SHAPE STRIPE ( 20976 0 ) ( 20976 20000 )
    NEW M7 544 + SHAPE STRIPE ( 24048 0 ) ( 24048 20000 )
    NEW M7 544 + SHAPE STRIPE ( 27120 0 ) ( 27120 20000 )
    NEW M7 544 + SHAPE STRIPE ( 30192 0 ) ( 30192 20000 )
    NEW M7 544 + SHAPE STRIPE ( 33264 0 ) ( 33264 20000 )
    NEW M7 544 + SHAPE STRIPE ( 36336 0 ) ( 36336 20000 )
    NEW M7 544 + SHAPE STRIPE ( 39408 0 ) ( 39408 20000 )
    NEW M6 544 + SHAPE STRIPE ( 0 2544 ) ( 40000 2544 )
    NEW M6 544 + SHAPE STRIPE ( 0 5616 ) ( 40000 5616 )
    NEW M6 544 + SHAPE STRIPE ( 0 8688 ) ( 40000 8688 )
    NEW M6 544 + SHAPE STRIPE ( 0 11760 ) ( 40000 11760 )
    NEW M6 544 + SHAPE STRIPE ( 0 14832 ) ( 40000 14832 )
    NEW M6 544 + SHAPE STRIPE ( 0 17904 ) ( 40000 17904 )
  ;
END SPECIALNETS
END DESIGN
