VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 372 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 2160 N DO 372 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 5004 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 3012 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 20088 3012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 7020 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( second VDD ) + USE POWER ;
    - VSS ( first VSS ) ( second VSS ) + USE GROUND ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( first D ) + USE SIGNAL ;
    - link ( first QN ) ( second D ) ( first SI ) ( second SI ) + USE SIGNAL ;
    - dout ( PIN dout ) ( second QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
END NETS
END DESIGN
