VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upf_bad_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 11 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_power.iso_hold DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_power.tie TIELOx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - spare_tie TIELOx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_clamp_data/_0_ INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_clamp_data/_1_ AND2x2_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_clamp_data/_2_ AND2x2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_clamp_data/_3_ AND2x2_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_clamp_data/_4_ INVx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - u_clamp_idle/_1_ OR2x2_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - u_regs.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - sw_data[0] + NET sw_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 1008 ) N ;
    - sw_data[1] + NET sw_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 2016 ) N ;
    - sw_data[2] + NET sw_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 3024 ) N ;
    - sw_valid + NET sw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 4032 ) N ;
    - sw_idle + NET sw_idle + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + FIXED ( 0 5040 ) N ;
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
SPECIALNETS 2 ;
    - VDD_AON ( PIN VDD_AON ) ( input1 VDD ) ( u_power.iso_hold VDD ) ( u_power.tie VDD ) ( spare_tie VDD ) ( u_clamp_data/_0_ VDD ) ( u_clamp_data/_1_ VDD ) ( u_clamp_data/_2_ VDD ) ( u_clamp_data/_3_ VDD ) ( u_clamp_data/_4_ VDD ) ( u_clamp_idle/_1_ VDD ) ( u_regs.flop VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( input1 VSS ) ( u_power.iso_hold VSS ) ( u_power.tie VSS ) ( spare_tie VSS ) ( u_clamp_data/_0_ VSS ) ( u_clamp_data/_1_ VSS ) ( u_clamp_data/_2_ VSS ) ( u_clamp_data/_3_ VSS ) ( u_clamp_data/_4_ VSS ) ( u_clamp_idle/_1_ VSS ) ( u_regs.flop VSS ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - sw_data[0] ( PIN sw_data[0] ) ( input1 A ) + USE SIGNAL ;
    - data0_buffered ( input1 Y ) ( u_clamp_data/_1_ A ) + USE SIGNAL ;
    - sw_data[1] ( PIN sw_data[1] ) ( u_clamp_data/_2_ A ) + USE SIGNAL ;
    - sw_data[2] ( PIN sw_data[2] ) ( u_clamp_data/_3_ A ) + USE SIGNAL ;
    - sw_valid ( PIN sw_valid ) ( u_regs.flop D ) + USE SIGNAL ;
    - sw_idle ( PIN sw_idle ) ( u_clamp_idle/_1_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_power.iso_hold CLK ) ( u_regs.flop CLK ) + USE SIGNAL ;
    - hold_next ( u_power.tie L ) ( u_power.iso_hold D ) + USE SIGNAL ;
    - iso ( u_power.iso_hold QN ) ( u_clamp_data/_0_ A ) + USE SIGNAL ;
    - iso_n ( u_clamp_data/_0_ Y ) ( u_clamp_data/_1_ B ) ( u_clamp_data/_2_ B ) ( u_clamp_idle/_1_ B ) + USE SIGNAL ;
    - other_enable ( spare_tie L ) ( u_clamp_data/_4_ A ) + USE SIGNAL ;
    - other_enable_n ( u_clamp_data/_4_ Y ) ( u_clamp_data/_3_ B ) + USE SIGNAL ;
END NETS
END DESIGN
