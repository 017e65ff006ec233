VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mtr_link
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 200 ;
  PIN req_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 45.012 0 45.036 0.084 ;
    END
  END req_valid[0]
  PIN time_now[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.012 199.916 40.036 200 ;
    END
  END time_now[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 2 10 98 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 2 12.7 98 12.988 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 100 200 ;
    LAYER M2 ;
      RECT 0 0 100 200 ;
    LAYER M3 ;
      RECT 0 0 100 200 ;
    LAYER M4 ;
      RECT 0 0 100 200 ;
    LAYER M5 ;
      RECT 0 0 100 200 ;
    LAYER M6 ;
      RECT 0 0 100 200 ;
  END
END mtr_link

END LIBRARY
