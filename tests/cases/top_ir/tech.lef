VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.1 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.05 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.1 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.05 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.1 ;
END M3

LAYER V3
  TYPE CUT ;
  WIDTH 0.05 ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.1 ;
END M4

LAYER V4
  TYPE CUT ;
  WIDTH 0.05 ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.1 ;
END M5

LAYER V5
  TYPE CUT ;
  WIDTH 0.05 ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.1 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.05 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.1 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.05 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.1 ;
END M8

LAYER V8
  TYPE CUT ;
  WIDTH 0.05 ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.1 ;
END M9

END LIBRARY
