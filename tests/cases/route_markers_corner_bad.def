VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corner_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 1000 ) ;
COMPONENTS 2 ;
    - bad_flop SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - good_flop SDFHx1_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
END COMPONENTS
NETS 2 ;
    - bad_corner ( bad_flop SE ) + USE SIGNAL
      + ROUTED M2 ( 700 459 ) ( 1189 * )
      NEW M3 ( 1189 459 ) ( * 729 )
      NEW M2 ( 1189 459 ) VIA23 ;
    - good_corner ( good_flop SE ) + USE SIGNAL
      + ROUTED M2 ( 3189 459 ) ( 3225 * )
      NEW M3 ( 3189 459 ) ( * 729 )
      NEW M1 ( 3225 459 ) VIA12
      NEW M2 ( 3189 459 ) VIA23
      NEW M2 ( 3225 459 ) VIA23
      NEW M2 ( 3225 459 ) RECT ( -23 -9 0 9 ) ;
END NETS
END DESIGN
