VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hogfish_cmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -216 -3000 ) ( 216 3000 )
        + LAYER M9 ( -5216 -3000 ) ( -4784 3000 )
        + FIXED ( 15000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -216 -3000 ) ( 216 3000 )
        + FIXED ( 12500 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 42 ) N ;
    - color_value[0] + NET color_value[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5052 ) N ;
    - pkt_hit_index[0] + NET pkt_hit_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6012 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5052 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 432 + SHAPE STRIPE ( 2000 3000 ) ( 18000 3000 )
      NEW M8 432 + SHAPE STRIPE ( 2000 7000 ) ( 18000 7000 )
      NEW M9 432 + SHAPE STRIPE ( 10000 2000 ) ( 10000 8000 )
      NEW M9 432 + SHAPE STRIPE ( 15000 2000 ) ( 15000 8000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 432 + SHAPE STRIPE ( 2000 5000 ) ( 18000 5000 )
      NEW M9 432 + SHAPE STRIPE ( 12500 2000 ) ( 12500 8000 ) ;
END SPECIALNETS
END DESIGN
