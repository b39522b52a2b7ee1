# Slice excerpt whose west directory SRAM turns its pins to the core edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81972 137160 ) ;
COMPONENTS 6 ;
    - u_directory/u_way0 fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_directory/u_way1 fakeram_256x64 + FIXED ( 63092 2160 ) N ;
    - u_writeset/u_epoch0 fakeram_256x64 + FIXED ( 2160 47520 ) FN ;
    - u_writeset/u_epoch1 fakeram_256x64 + FIXED ( 2160 92880 ) FN ;
    - u_writeset/u_epoch2 fakeram_256x64 + FIXED ( 63092 47520 ) N ;
    - u_writeset/u_epoch3 fakeram_256x64 + FIXED ( 63092 92880 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 40956 150 ) N ;
END PINS
END DESIGN
