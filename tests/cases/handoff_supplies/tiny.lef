# A small level's abstract for the hand-off supply check's bad inputs, in the form write_abstract_lef writes it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.0 0.084 1.024 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END y
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.0 0.084 3.024 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.0 0.084 4.024 ;
    END
  END d[1]
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.0 0.084 5.024 ;
    END
  END z
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT  0 -0.009 10.8 0.009 ;
      LAYER M6 ;
        RECT  0 2.0 10.8 3.6 ;
        RECT  0 7.4 10.8 9.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT  0 0.261 10.8 0.279 ;
      LAYER M6 ;
        RECT  0 4.7 10.8 6.3 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT  0 0 10.8 10.8 ;
      LAYER M2 ;
        RECT  0 0 10.8 10.8 ;
  END
END tiny

END LIBRARY
