VERSION 5.8 ;
DESIGN hogfish_cmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - r DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - i INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
