VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO trc_capture
  CLASS BLOCK ;
  SIZE 20.000 BY 30.000 ;
  PIN smp_data[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 19.700 12.000 20.000 12.024 ;
    END
  END smp_data[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 19.700 20.000 20.000 20.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 19.700 21.000 20.000 21.024 ;
    END
  END scan_out[0]
END trc_capture
MACRO trc_sampler
  CLASS BLOCK ;
  SIZE 10.000 BY 4.000 ;
  PIN probe[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 4.988 0.000 5.012 0.240 ;
    END
  END probe[0]
  PIN sample[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M3 ;
        RECT 4.991 3.760 5.009 4.000 ;
    END
  END sample[0]
END trc_sampler
MACRO logic_block
  CLASS BLOCK ;
  SIZE 18.600 BY 20.000 ;
END logic_block
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
END LIBRARY
