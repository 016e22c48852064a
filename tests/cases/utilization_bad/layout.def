VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 34560 ) ;
COMPONENTS 4 ;
    - u_buffer.u_macro fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - first DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 270 ) N ;
    - second DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 810 ) N ;
    - decap DECAPx10_ASAP7_75t_R + PLACED ( 9180 1350 ) N ;
END COMPONENTS
END DESIGN
