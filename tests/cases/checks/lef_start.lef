VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.48 0.069 4.512 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.931 4.48 20.0 4.512 ;
    END
  END dout
  OBS
    LAYER M1 ;
      RECT  0 0 20.0 10.0 ;
  END
END case_block

END LIBRARY
