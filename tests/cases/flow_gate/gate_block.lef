VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gate_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 0.864 BY 0.54 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.24 0.1 0.264 ;
    END
  END A
  OBS
    LAYER M1 ;
      RECT 0 0 0.864 0.54 ;
  END
END gate_block

END LIBRARY
