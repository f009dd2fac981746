LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M5
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M7
LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M9
