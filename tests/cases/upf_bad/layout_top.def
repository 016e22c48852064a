VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upf_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 6 ;
    - lane_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_port.gate NAND2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_port.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - stray_inverter INVx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_port.spare INVx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - spare_tie TIEHIx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_in + NET lane_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 5004 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 6012 ) N ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M9 ( 0 -1000 ) ( 2000 1000 )
        + FIXED ( 8000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M9 ( 0 -1000 ) ( 2000 1000 )
        + FIXED ( 12000 4000 ) N ;
END PINS
SPECIALNETS 4 ;
    - VDD_SW ( PIN VDD_SW ) ( lane_buffer VDD ) ( u_port.gate VDD ) ( u_port.flop VDD ) ( u_port.spare VDD ) + USE POWER ;
    - VDD_AON ( stray_inverter VDD ) ( spare_tie VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( lane_buffer VSS ) ( u_port.flop VSS ) ( stray_inverter VSS ) ( u_port.spare VSS ) ( spare_tie VSS ) + USE GROUND ;
    - VSS_WEST ( u_port.gate VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - lane_in ( PIN lane_in ) ( lane_buffer A ) + USE SIGNAL ;
    - lane_data ( lane_buffer Y ) ( u_port.gate A ) + USE SIGNAL ;
    - gate_out ( u_port.gate Y ) ( u_port.flop D ) + USE SIGNAL ;
    - to_strip ( u_port.flop QN ) ( stray_inverter A ) ( u_port.gate B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_port.flop CLK ) + USE SIGNAL ;
    - tied_high ( spare_tie H ) ( u_port.spare A ) + USE SIGNAL ;
END NETS
END DESIGN
