VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upf_bad_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 5 ;
    - u_power.iso_hold DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_power.tie TIELOx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_regs.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_regs.sync DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - iso_n + NET iso_n + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 21400 1008 ) N ;
    - iso + NET iso + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 2016 ) N ;
    - ack + NET ack + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 3024 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 6048 ) N ;
    - VDD_AON + NET VDD_AON + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M5 ( 0 -500 ) ( 1000 500 )
        + FIXED ( 8000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M5 ( 0 -500 ) ( 1000 500 )
        + FIXED ( 12000 4000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD_AON ( PIN VDD_AON ) ( u_power.iso_hold VDD ) ( u_power.tie VDD ) ( output_buffer VDD ) ( u_regs.sync VDD ) + USE POWER ;
    - VDD_SW ( u_regs.flop VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( u_power.iso_hold VSS ) ( u_power.tie VSS ) ( output_buffer VSS ) ( u_regs.flop VSS ) ( u_regs.sync VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - iso_n ( PIN iso_n ) ( output_buffer Y ) + USE SIGNAL ;
    - tied_low ( u_power.tie L ) ( output_buffer A ) ( u_power.iso_hold D ) + USE SIGNAL ;
    - iso ( PIN iso ) ( u_regs.sync D ) + USE SIGNAL ;
    - ack ( PIN ack ) ( u_regs.flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_power.iso_hold CLK ) ( u_regs.flop CLK ) ( u_regs.sync CLK ) + USE SIGNAL ;
    - held ( u_power.iso_hold QN ) + USE SIGNAL ;
END NETS
END DESIGN
