VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssa_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 180000 ) ;
COMPONENTS 3 ;
- u_tile_0_0 ssa_tile + PLACED ( 10000 91000 ) N ;
- u_tile_0_1 ssa_tile + PLACED ( 92956 91000 ) N ;
- u_tile_1_0 ssa_tile + PLACED ( 10000 9720 ) N ;
END COMPONENTS
END DESIGN
