# clocks, both at the 100 MHz shift rate
create_clock -name clk_tl -period 10000 [get_ports clk_tl]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shifts, and the reset pins drive every register's reset directly
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# With test_mode at 1 the band's power controller holds the switched reset at 1 and the stop requests at 0. The
# band's timing model keeps only its arcs from the register clock to these pins, so the constants are set on them.
set_case_analysis 1 [get_pins u_aon/sw_rst_n]
set_case_analysis 0 [get_pins u_aon/pw*_stop]
# test_mode also holds the clamps open
set_case_analysis 1 [get_pins {u_aon/iso_west_n u_aon/iso_east_n}]
set_case_analysis 0 [get_pins u_aon/iso_east]

source [file join [file dirname [info script]] barberry_tl_ports.sdc]

# resets, driven by the tester on the shift clock of their domain
set tl_outside [at_mean_arrival clk_tl]
set_input_delay {*}$tl_outside -max 3000 [get_ports rst_tl_n]
set_input_delay {*}$tl_outside -min 0 [get_ports rst_tl_n]
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -max 3000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
