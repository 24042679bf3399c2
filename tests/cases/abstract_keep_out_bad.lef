# Engine abstract closed at the keep-out below M7 and open there on M8
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO impairment_engine
  FOREIGN impairment_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 669 BY 446 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  374.776 0 374.824 0.144 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  430.2 0 430.248 0.144 ;
    END
  END rst_n
  OBS
    LAYER M1 ;
     RECT  0 0 669 446 ;
    LAYER M2 ;
     RECT  0 0 669 446 ;
    LAYER M3 ;
     RECT  0 0 669 446 ;
    LAYER M4 ;
     RECT  0 0 669 446 ;
    LAYER M5 ;
     RECT  0 0 669 446 ;
    LAYER M6 ;
     RECT  0 0 669 446 ;
    LAYER M7 ;
     RECT  0 0 669 446 ;
    LAYER M8 ;
     RECT  0 0 669 158.4 ;
     RECT  0 198.4 669 446 ;
     RECT  0 158.4 381.4 198.4 ;
     RECT  421.4 158.4 669 198.4 ;
    LAYER M9 ;
     RECT  0 0 669 446 ;
  END
END impairment_engine
END LIBRARY
