# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only, so its delays carry twice the derate and its setup and hold grow by it
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late 1.10 -cell_delay $register_file
set_timing_derate -early 1.10 -cell_check $register_file
set_timing_derate -late 1.10 -cell_check $register_file

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# lanes, west edge
set tl_outside [at_mean_arrival clk_tl]
set lane_inputs [get_ports {ln*_rx_* ln*_cg_*}]
set_input_delay {*}$tl_outside -max 296 $lane_inputs
set_input_delay {*}$tl_outside -min 0 $lane_inputs
set lane_outputs [get_ports {ln*_tx_* ln*_cr_*}]
set_output_delay {*}$tl_outside -max 296 $lane_outputs
set_output_delay {*}$tl_outside -min 0 $lane_outputs

# scan chains of the lane clock, west edge at the south end
set_input_delay {*}$tl_outside -max 296 [get_ports scan_in_tl*]
set_input_delay {*}$tl_outside -min 0 [get_ports scan_in_tl*]
set_output_delay {*}$tl_outside -max 296 [get_ports scan_out_tl*]
set_output_delay {*}$tl_outside -min 0 [get_ports scan_out_tl*]

# adapters, east edge
set adapter_inputs [get_ports ad* -filter "direction == input"]
set_input_delay {*}$tl_outside -max 370 $adapter_inputs
set_input_delay {*}$tl_outside -min 0 $adapter_inputs
set adapter_outputs [get_ports ad* -filter "direction == output"]
set_output_delay {*}$tl_outside -max 370 $adapter_outputs
set_output_delay {*}$tl_outside -min 0 $adapter_outputs

# register port, north edge at the west end
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_outside -max 1800 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -max 1800 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan chains of the register clock, beside the register port
set_input_delay {*}$cfg_outside -max 1800 [get_ports scan_in_cfg*]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in_cfg*]
set_output_delay {*}$cfg_outside -max 1800 [get_ports scan_out_cfg*]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out_cfg*]

# platform power handshake
# the platform drives and reads these at any time, and each input enters through a synchronizer
set_max_delay 2000 -ignore_clock_latency -from [get_ports {pwr_sw_req pwr_sw_good}]
set_max_delay 2000 -ignore_clock_latency -to [get_ports pwr_sw_ack]
set_false_path -hold -from [get_ports {pwr_sw_req pwr_sw_good}]
set_false_path -hold -to [get_ports pwr_sw_ack]

# clock crossings
# the copy, status and power handshakes and the switched reset pass between the two asynchronous clocks through
# synchronizers or as data held stable behind a synchronized request; a bound of one lane clock period keeps every bit
# of a word within one cycle of its request
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_tl]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_tl] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_tl]
set_false_path -hold -from [get_clocks clk_tl] -to [get_clocks clk_cfg]

# The band's timing model folds its own clock tree into each arc from the register clock, so the exception below
# bounds the copy and status words by a register clock period. They are set one register clock cycle before their
# request rises, and the port reads them only after the synchronized request. The exceptions of the band's outputs
# start at the band's clock pin, where the band's model starts these paths, since the timer finds no path from the
# clock object through the model, and at the clock as well, where the paths start once the band's netlist stands in
# for its model (flat timing).
set band_clock [list [get_pins u_aon/clk_cfg] [get_clocks clk_cfg]]
set word_pins [get_pins {u_aon/cp*_index* u_aon/cp*_data* u_aon/st*_index*}]
set_max_delay 4000 -ignore_clock_latency -from $band_clock -through $word_pins

# isolation
# The isolation register closes the clamps only once every port reports idle, or after the stop time-out, which only
# a port whose clock has stopped reaches, and opens them 4 register clock cycles before it releases the ports' reset.
# The lane and scan outputs are then static at their clamp values, so the path from the register through the west
# clamps to those pins is left out of the lane clock's timing. The east clamps feed the band's own synchronizers and
# stay timed on the register clock.
set_false_path -from $band_clock -through [get_pins u_aon/iso_west_n] -to [get_clocks clk_tl]
