# The good case with a Metal1 obstruction 1 um past the south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO microburst
  FOREIGN microburst 0 0 ;
  CLASS BLOCK ;
  SIZE 1000 BY 700 ;
  PIN pix_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 300 0.72 300.2 ;
    END
  END pix_in_valid
  PIN pix_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  999.28 300 1000 300.2 ;
    END
  END pix_out_valid
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  400 0 400.2 0.72 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 30 700 ;
        RECT  500 0 520 700 ;
        RECT  940 0 960 700 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 0 60 700 ;
        RECT  530 0 550 700 ;
        RECT  970 0 990 700 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
     RECT  0 0 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER Metal1 ;
     RECT  0 -1 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER Metal2 ;
     RECT  0 0 400 0.72 ;
     RECT  400.2 0 1000 0.72 ;
     RECT  0 0.72 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER Metal3 ;
     RECT  0 0 1000 300 ;
     RECT  0.72 300 999.28 300.2 ;
     RECT  0 300.2 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER Metal4 ;
     RECT  0 0 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER Metal5 ;
     RECT  0 0 1000 525 ;
     RECT  0 525 800 700 ;
    LAYER TopMetal1 ;
     RECT  0 0 10 700 ;
     RECT  30 0 40 700 ;
     RECT  60 0 500 700 ;
     RECT  520 0 530 700 ;
     RECT  550 0 940 700 ;
     RECT  960 0 970 700 ;
     RECT  990 0 1000 700 ;
    LAYER TopMetal2 ;
     RECT  60 0 940 525 ;
     RECT  60 525 800 700 ;
  END
END microburst
END LIBRARY
