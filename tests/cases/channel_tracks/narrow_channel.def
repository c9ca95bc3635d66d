# Two tiles mirrored across a 0.3 um channel, far narrower than the 12 um of the floorplan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20300 ) ;
COMPONENTS 2 ;
    - u_tile_0 lpm_tile + FIXED ( 0 10300 ) N ;
    - u_tile_1 lpm_tile + FIXED ( 0 0 ) FS ;
END COMPONENTS
END DESIGN
