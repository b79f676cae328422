VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hogfish_cmr
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN hogfish_cmr 0 0 ;
  SIZE 20.0000 BY 10.0000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.9880 0.0000 10.0120 0.0840 ;
    END
  END clk
  PIN color_value[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.9160 5.0400 20.0000 5.0640 ;
    END
  END color_value[0]
  PIN pkt_hit_index[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0000 6.0000 0.0840 6.0240 ;
    END
  END pkt_hit_index[0]
  PIN pkt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0000 5.0400 0.0840 5.0640 ;
    END
  END pkt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 2.0000 2.7840 18.0000 3.2160 ;
        RECT 2.0000 6.7840 18.0000 7.2160 ;
      LAYER M9 ;
        RECT 9.7840 2.0000 10.2160 8.0000 ;
        RECT 14.7840 2.0000 15.2160 8.0000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 2.0000 4.7840 18.0000 5.2160 ;
      LAYER M9 ;
        RECT 12.2840 2.0000 12.7160 8.0000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
        RECT 0.0000 0.0000 20.0000 10.0000 ;
    LAYER M2 ;
        RECT 0.0000 0.0000 20.0000 10.0000 ;
    LAYER M3 ;
        RECT 0.0000 0.0000 20.0000 10.0000 ;
    LAYER M4 ;
        RECT 0.0000 0.0000 0.0840 5.0400 ;
        RECT 0.0000 5.0640 0.0840 6.0000 ;
        RECT 0.0000 6.0240 0.0840 10.0000 ;
        RECT 0.0840 0.0000 19.9160 10.0000 ;
        RECT 19.9160 0.0000 20.0000 5.0400 ;
        RECT 19.9160 5.0640 20.0000 10.0000 ;
    LAYER M5 ;
        RECT 0.0000 0.0000 9.9880 10.0000 ;
        RECT 9.9880 0.0840 10.0120 10.0000 ;
        RECT 10.0120 0.0000 20.0000 10.0000 ;
    LAYER M6 ;
        RECT 0.0000 0.0000 20.0000 10.0000 ;
    LAYER M7 ;
        RECT 0.0000 0.0000 20.0000 10.0000 ;
  END
END hogfish_cmr

END LIBRARY
