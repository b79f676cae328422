VERSION 5.8 ;
BUSBITCHARS "[]" ;
PROPERTYDEFINITIONS
  MACRO depth INTEGER ;
END PROPERTYDEFINITIONS

MACRO testram_32x8
  PROPERTY depth 32 ;
  SIZE 8.064 BY 10.800 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.192 0.024 0.216 ;
    END
  END din
  PIN addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.336 0.024 0.360 ;
    END
  END addr[0]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 8.040 0.480 8.064 0.504 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 8.064 1.096 ;
    END
  END VDD
  OBS
    LAYER M1 ;
    RECT 0 0 8.064 10.800 ;
  END
END testram_32x8

MACRO testrom_32x8
  PROPERTY depth 32 ;
  SIZE 8.064 BY 8.100 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.192 0.024 0.216 ;
    END
  END din
  PIN addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.336 0.024 0.360 ;
    END
  END addr[0]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 8.040 0.480 8.064 0.504 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 8.064 1.096 ;
    END
  END VDD
  OBS
    LAYER M1 ;
    RECT 0 0 8.064 8.100 ;
  END
END testrom_32x8

END LIBRARY
