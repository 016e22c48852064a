VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upf_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48600 10800 ) ;
COMPONENTS 28 ;
    - lane_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_port.gate NAND2x1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_port.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - stray_inverter INVx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_port.spare INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - spare_tie TIEHIx1_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_port.data0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_port.data1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_port.idle DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - u_port.valid DFFHQNx1_ASAP7_75t_R + PLACED ( 15660 2160 ) N ;
    - u_port.sink INVx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 18900 2160 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 20520 2160 ) N ;
    - enable_inverter INVx1_ASAP7_75t_R + PLACED ( 22140 2160 ) N ;
    - enable_tie TIELOx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - u_clamp_data.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 25380 2160 ) N ;
    - u_clamp_data.g_bit\[1\].u_and AND2x2_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - u_clamp_data.g_bit\[2\].u_and AND2x2_ASAP7_75t_R + PLACED ( 28620 2160 ) N ;
    - u_clamp_data.g_bit\[3\].u_and AND2x2_ASAP7_75t_R + PLACED ( 30240 2160 ) N ;
    - u_clamp_valid.g_bit\[0\].u_and NAND2x1_ASAP7_75t_R + PLACED ( 31860 2160 ) N ;
    - u_clamp_idle.g_bit\[0\].u_or OR2x2_ASAP7_75t_R + PLACED ( 33480 2160 ) N ;
    - u_band.iso_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 35100 2160 ) N ;
    - u_band.iso_inverter INVx1_ASAP7_75t_R + PLACED ( 36720 2160 ) N ;
    - u_band.sync0 DFFHQNx1_ASAP7_75t_R + PLACED ( 38340 2160 ) N ;
    - u_band.sync1 DFFHQNx1_ASAP7_75t_R + PLACED ( 39960 2160 ) N ;
    - u_band.sync2 DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 2160 ) N ;
    - u_band.sync3 DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 2160 ) N ;
    - u_band.sync4 DFFHQNx1_ASAP7_75t_R + PLACED ( 44820 2160 ) N ;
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
    - VDD_SW ( PIN VDD_SW ) ( lane_buffer VDD ) ( u_port.gate VDD ) ( u_port.flop VDD ) ( u_port.spare VDD ) ( u_port.data0 VDD ) ( u_port.data1 VDD ) ( u_port.idle VDD ) ( u_port.valid VDD ) ( u_port.sink VDD ) ( enable_buffer VDD ) + USE POWER ;
    - VDD_AON ( stray_inverter VDD ) ( spare_tie VDD ) ( data_buffer VDD ) ( enable_inverter VDD ) ( enable_tie VDD ) ( u_clamp_data.g_bit\[0\].u_and VDD ) ( u_clamp_data.g_bit\[1\].u_and VDD ) ( u_clamp_data.g_bit\[2\].u_and VDD ) ( u_clamp_data.g_bit\[3\].u_and VDD ) ( u_clamp_valid.g_bit\[0\].u_and VDD ) ( u_clamp_idle.g_bit\[0\].u_or VDD ) ( u_band.iso_reg VDD ) ( u_band.iso_inverter VDD ) ( u_band.sync0 VDD ) ( u_band.sync1 VDD ) ( u_band.sync2 VDD ) ( u_band.sync3 VDD ) ( u_band.sync4 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( lane_buffer VSS ) ( u_port.flop VSS ) ( stray_inverter VSS ) ( u_port.spare VSS ) ( spare_tie VSS ) ( u_port.data0 VSS ) ( u_port.data1 VSS ) ( u_port.idle VSS ) ( u_port.valid VSS ) ( u_port.sink VSS ) ( data_buffer VSS ) ( enable_buffer VSS ) ( enable_inverter VSS ) ( enable_tie VSS ) ( u_clamp_data.g_bit\[0\].u_and VSS ) ( u_clamp_data.g_bit\[1\].u_and VSS ) ( u_clamp_data.g_bit\[2\].u_and VSS ) ( u_clamp_data.g_bit\[3\].u_and VSS ) ( u_clamp_valid.g_bit\[0\].u_and VSS ) ( u_clamp_idle.g_bit\[0\].u_or VSS ) ( u_band.iso_reg VSS ) ( u_band.iso_inverter VSS ) ( u_band.sync0 VSS ) ( u_band.sync1 VSS ) ( u_band.sync2 VSS ) ( u_band.sync3 VSS ) ( u_band.sync4 VSS ) + USE GROUND ;
    - VSS_WEST ( u_port.gate VSS ) + USE GROUND ;
END SPECIALNETS
NETS 20 ;
    - lane_in ( PIN lane_in ) ( lane_buffer A ) + USE SIGNAL ;
    - lane_data ( lane_buffer Y ) ( u_port.gate A ) + USE SIGNAL ;
    - gate_out ( u_port.gate Y ) ( u_port.flop D ) + USE SIGNAL ;
    - to_strip ( u_port.flop QN ) ( stray_inverter A ) ( u_port.gate B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_port.flop CLK ) ( u_port.data0 CLK ) ( u_port.data1 CLK ) ( u_port.idle CLK ) ( u_port.valid CLK ) ( u_band.iso_reg CLK ) ( u_band.sync0 CLK ) ( u_band.sync1 CLK ) ( u_band.sync2 CLK ) ( u_band.sync3 CLK ) ( u_band.sync4 CLK ) + USE SIGNAL ;
    - tied_high ( spare_tie H ) ( u_port.spare A ) + USE SIGNAL ;
    - data0 ( u_port.data0 QN ) ( data_buffer A ) + USE SIGNAL ;
    - data0_buffered ( data_buffer Y ) ( u_clamp_data.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - data1 ( u_port.data1 QN ) ( u_clamp_data.g_bit\[1\].u_and A ) ( u_clamp_data.g_bit\[2\].u_and A ) ( u_clamp_data.g_bit\[3\].u_and A ) ( u_clamp_valid.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - idle ( u_port.idle QN ) ( u_clamp_idle.g_bit\[0\].u_or A ) + USE SIGNAL ;
    - valid ( u_port.valid QN ) ( u_band.sync2 D ) + USE SIGNAL ;
    - u_band/iso_n ( u_band.iso_reg QN ) ( u_band.iso_inverter A ) ( u_clamp_data.g_bit\[0\].u_and B ) ( u_clamp_data.g_bit\[1\].u_and B ) ( enable_buffer A ) ( u_clamp_valid.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - u_band/iso ( u_band.iso_inverter Y ) ( u_band.iso_reg D ) ( enable_inverter A ) + USE SIGNAL ;
    - iso_inverted ( enable_inverter Y ) ( u_clamp_idle.g_bit\[0\].u_or B ) + USE SIGNAL ;
    - iso_n_buffered ( enable_buffer Y ) ( u_clamp_data.g_bit\[3\].u_and B ) + USE SIGNAL ;
    - other_enable ( enable_tie L ) ( u_clamp_data.g_bit\[2\].u_and B ) + USE SIGNAL ;
    - clamped0 ( u_clamp_data.g_bit\[0\].u_and Y ) ( u_band.sync0 D ) + USE SIGNAL ;
    - clamped1 ( u_clamp_data.g_bit\[1\].u_and Y ) ( u_band.sync1 D ) ( u_port.sink A ) + USE SIGNAL ;
    - clamped3 ( u_clamp_data.g_bit\[3\].u_and Y ) ( u_band.sync3 D ) + USE SIGNAL ;
    - clamped_idle ( u_clamp_idle.g_bit\[0\].u_or Y ) ( u_band.sync4 D ) + USE SIGNAL ;
END NETS
END DESIGN
