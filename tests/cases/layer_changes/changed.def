VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layer_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - net_a + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 9000 * )
      NEW M2 ( 9000 1080 ) VIA23
      NEW M3 ( 9000 1080 ) ( * 4000 )
      NEW M3 ( 9000 4000 ) ( * 8000 )
      NEW M3 ( 9000 8000 ) VIA34
      NEW M4 ( 9000 8000 ) ( 15000 * ) ;
    - net_b + USE SIGNAL
      + ROUTED M2 ( 1000 3240 ) ( 7000 * )
      NEW M1 ( 1200 3240 ) VIA12 ;
END NETS
END DESIGN
