VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 5400 ) ;
NETS 2 ;
    - n2 ( g4 B ) ( g3 A ) ( g2 Y ) + USE SIGNAL
      + ROUTED M3 ( 3501 4365 ) ( * 4707 )
      NEW M3 ( 3501 3699 ) ( * 4365 )
      NEW M2 ( 2727 4707 ) ( 3501 * )
      NEW M2 ( 3483 4365 ) ( 3501 * )
      NEW M2 ( 3501 4707 ) VIA23
      NEW M2 ( 3501 4365 ) VIA23
      NEW M2 ( 3501 3699 ) VIA23
      NEW M1 ( 2727 4707 ) VIA12
      NEW M1 ( 3483 4365 ) VIA12 ;
    - q1 ( r2 D ) ( r1 QN ) ( g6 A ) + USE SIGNAL
      + ROUTED M3 ( 3465 4545 ) ( * 4635 )
      NEW M3 ( 3465 4275 ) ( * 4545 )
      NEW M2 ( 3465 4635 ) ( 3483 * )
      NEW M2 ( 3267 4545 ) ( 3465 * )
      NEW M2 ( 2997 4275 ) ( 3465 * )
      NEW M2 ( 3465 4635 ) VIA23
      NEW M2 ( 3465 4545 ) VIA23
      NEW M2 ( 3465 4275 ) VIA23
      NEW M1 ( 3483 4635 ) VIA12
      NEW M1 ( 3267 4545 ) VIA12
      NEW M1 ( 2997 4275 ) VIA12
      NEW M3 ( 3465 4545 ) VIA34
      NEW M4 ( 3465 4545 ) VIA45
      NEW M5 ( 3465 4545 ) ( * 4800 ) ;
END NETS
END DESIGN
