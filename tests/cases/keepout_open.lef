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
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M2 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M3 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M4 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M5 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M6 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  11.600 0.000 31.600 6.200 ;
     RECT  11.600 26.200 31.600 32.400 ;
    LAYER M7 ;
     RECT  0.000 0.000 11.600 32.400 ;
     RECT  31.600 0.000 64.800 32.400 ;
     RECT  20.000 0.000 20.544 32.400 ;
     RECT  21.056 0.000 21.600 32.400 ;
    LAYER M8 ;
     RECT  0.000 0.000 64.800 32.400 ;
    LAYER M9 ;
     RECT  0.000 0.000 64.800 32.400 ;
  END
END sampler

END LIBRARY
