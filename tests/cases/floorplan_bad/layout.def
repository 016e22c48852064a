VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 49680 ) ;
COMPONENTS 5 ;
    - u_port0.u_tx.u_buffer_0.u_macro fakeregfile_128x64 + FIXED ( 10044 16080 ) FN ;
    - u_port0.u_tx.u_buffer_1.u_macro fakeregfile_128x64 + FIXED ( 29376 16080 ) FN ;
    - u_port0.first SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - u_port0.second SDFHx1_ASAP7_75t_R + PLACED ( 40014 5400 ) N ;
    - u_port0.third SDFHx1_ASAP7_75t_R + PLACED ( 9504 20250 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 30012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 25020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 0 12 )
        + FIXED ( 60048 25020 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_port0.first CLK ) ( u_port0.second CLK ) ( u_port0.third CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0.first SI ) + USE SIGNAL ;
    - link ( u_port0.first QN ) ( u_port0.second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_port0.second QN ) + USE SIGNAL ;
END NETS
END DESIGN
