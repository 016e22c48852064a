# clocks
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is off, and isolation and the reset come from the power controller in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tl_aon_ports.sdc]

# reset
# the reset pin is asynchronous and enters through the reset synchronizer, so it gets a bound and no hold check
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

