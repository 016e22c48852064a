# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# register port, north end; the top's 1.8 ns outside plus 100 ps through the top's always-on port buffers
# The top has no register of its own on the register clock, so its inputs reach the band's pins timed from the
# clock's edge at the pin, with no tree. Early input arrivals count from that edge, 50 ps ahead of it for the top's
# clock buffer, so that the band holds its own inputs and its model asks the top for no hold time. From the mean
# arrival that is 50 ps plus the mean latency, taken at the fast corner where a session loads several.
set cfg_outside [at_mean_arrival clk_cfg]
if {[catch {mean_clock_arrival clk_cfg} cfg_latency]} {
  set cfg_latency [mean_clock_arrival clk_cfg FF]
}
set cfg_early [expr {-50 - $cfg_latency}]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_outside -max 1900 $cfg_inputs
set_input_delay {*}$cfg_outside -min $cfg_early $cfg_inputs
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_outside -max 1900 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan chains of the register clock
set_input_delay {*}$cfg_outside -max 1900 [get_ports scan_in_cfg*]
set_input_delay {*}$cfg_outside -min $cfg_early [get_ports scan_in_cfg*]
set_output_delay {*}$cfg_outside -max 1900 [get_ports scan_out_cfg*]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out_cfg*]

# platform power handshake
# the platform drives and reads these at any time, and each input enters through a synchronizer
set_max_delay 1900 -ignore_clock_latency -from [get_ports {pwr_sw_req pwr_sw_good}]
set_max_delay 1900 -ignore_clock_latency -to [get_ports pwr_sw_ack]
set_false_path -hold -from [get_ports {pwr_sw_req pwr_sw_good}]
set_false_path -hold -to [get_ports pwr_sw_ack]

# handshakes with the ports
# acknowledgements, fill requests, idle flags and status data come from the lane clock through the top's clamps into
# synchronizers or as data held behind a synchronized acknowledgement; the band takes 300 ps of the top's bound of one
# lane clock period
set port_inputs [get_ports {cp*_ack fill*_req st*_ack st*_data* pw*_idle}]
set_max_delay 300 -ignore_clock_latency -from $port_inputs
set_false_path -hold -from $port_inputs
# requests, copy and status words, stop and the switched reset leave on the register clock for the ports'
# synchronizers, and the isolation enables for the top's clamps
set port_outputs [get_ports {cp*_req cp*_index* cp*_data* fill*_ack st*_req st*_index* pw*_stop sw_rst_n iso_*}]
set_max_delay 300 -ignore_clock_latency -to $port_outputs
set_false_path -hold -to $port_outputs
