VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_a.u_macro fakeram_256x64 + FIXED ( 1000 2000 ) N ;
    - u_a.flop\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 54 270 ) FS ;
    - u_b.u_macro fakeram_256x128
      + UNPLACED ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1000 ) N ;
END PINS
END DESIGN
