VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO eco_view
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 8.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.0 7.9 1.024 8.0 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.048 7.9 2.072 8.0 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 9.5 7.5 ;
  END
END eco_view

END LIBRARY
