VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO weaver_tldl
  CLASS BLOCK ;
  SIZE 8.64 BY 6.912 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.084 1.224 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.592 0.084 2.616 ;
    END
  END b
  PIN c
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 6.828 2.424 6.912 ;
    END
  END c
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.1 0.2 1.9 6.7 ;
        RECT  4.34 0.2 5.14 6.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.72 0.2 3.52 6.7 ;
        RECT  5.96 0.2 6.76 6.7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.2 0.2 8.44 6.712 ;
  END
END weaver_tldl

END LIBRARY
