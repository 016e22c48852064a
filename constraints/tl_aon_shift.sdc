# clocks, both at the 100 MHz shift rate
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shifts, isolation is off, and the reset pin drives every register's reset directly
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tl_aon_ports.sdc]

# reset, driven by the tester on the shift clock; early arrivals count from the clock's edge at the pin, as for the
# register port
set_input_delay {*}$cfg_outside -max 3000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min $cfg_early [get_ports rst_cfg_n]

# register port
# Every path from a register-port input ends at a flop's D pin or a clock gate's enable. With scan_en held at 1 each
# flop takes its scan input and each clock gate passes the clock, so none of these ends captures while the chains
# shift; the capture cycle is timed by the functional mode at the same pin delays. Hold repair for these paths in this mode only lengthened the functional mode's setup paths, by up to
# 60 ps.
set_false_path -hold -from [get_ports cfg_* -filter "direction == input"]
