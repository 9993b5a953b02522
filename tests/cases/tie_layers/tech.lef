VIA VIA12 DEFAULT
  LAYER M1 ;
  LAYER V1 ;
  LAYER M2 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
  LAYER V2 ;
  LAYER M3 ;
END VIA23
VIA VIA34 DEFAULT
  LAYER M3 ;
  LAYER V3 ;
  LAYER M4 ;
END VIA34
