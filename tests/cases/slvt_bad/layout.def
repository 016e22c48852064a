VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 6 ;
    - tap_west TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - third BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - fourth INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - tap_east TAPCELL_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - first_out ( first Y ) ( second A ) + USE SIGNAL ;
    - second_out ( second Y ) ( third A ) + USE SIGNAL ;
    - third_out ( third Y ) ( fourth A ) + USE SIGNAL ;
END NETS
END DESIGN
