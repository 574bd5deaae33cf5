VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sampler
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sampler 0 0 ;
  SIZE 64.8 BY 32.4 ;
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M2 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M3 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M4 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M5 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M6 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M7 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M8 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M9 ;
     RECT  0.000 0.000 64.800 32.400 ;
  END
END sampler

END LIBRARY
