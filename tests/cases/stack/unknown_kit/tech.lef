VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.072 ;
  WIDTH 0.036 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.036 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.108 ;
  WIDTH 0.054 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.054 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.144 ;
  WIDTH 0.072 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.072 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.180 ;
  WIDTH 0.090 ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.090 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.216 ;
  WIDTH 0.108 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.108 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.252 ;
  WIDTH 0.126 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.126 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.288 ;
  WIDTH 0.144 ;
END M8

LAYER V8
  TYPE CUT ;
  WIDTH 0.144 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.324 ;
  WIDTH 0.162 ;
END M9

END LIBRARY
