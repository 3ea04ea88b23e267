VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ssa_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.956 BY 71.28 ;
END ssa_tile

END LIBRARY
