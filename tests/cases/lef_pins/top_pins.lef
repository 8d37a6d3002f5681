VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO laterite_trc
  CLASS BLOCK ;
  FOREIGN laterite_trc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 368.55 BY 420.12 ;
  PIN axi_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 147.528 420.083 147.546 420.12 ;
    END
  END axi_awaddr[2]
  PIN pll_ref
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 184.416 0 184.44 0.24 ;
    END
  END pll_ref
  PIN probe[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 128.688 0 128.712 0.24 ;
    END
  END probe[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 242.856 420.083 242.874 420.12 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 240.48 420.083 240.498 420.12 ;
    END
  END scan_out[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 236.808 420.083 236.826 420.12 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 0.5 116.955 2.5 ;
        RECT 0 54.5 368.55 56.5 ;
      LAYER M9 ;
        RECT 10.14 0 12.14 420.12 ;
    END
  END VDD
  OBS
    LAYER M1 ;
        RECT 0 0 368.55 420.12 ;
    LAYER M7 ;
        RECT 118.275 0.54 250.275 52.08 ;
  END
END laterite_trc

END LIBRARY
