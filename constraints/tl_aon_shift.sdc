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
# While the chains shift the register port is idle and no flop captures at its D pin, so the tester holds the port's
# inputs at 0. Timed as in the functional mode, their hold repair in this mode padded the functional setup paths from
# the register port, to -30 ps.
set_case_analysis 0 [get_ports cfg_* -filter "direction == input"]
