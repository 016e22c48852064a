# clocks
create_clock -name clk_tl -period 740.7 [get_ports clk_tl]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is off and resets come from their synchronizers in normal operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] barberry_tl_ports.sdc]

# resets
# the reset pins are asynchronous and enter through the reset synchronizers, so they get a bound and no hold check
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_tl_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_tl_n rst_cfg_n}]

# with test_mode at 0 reset_sync passes only its last stage, but synthesis keeps a hazard cover in its multiplexer
# that joins the raw reset, and the switched reset behind it, to the output, which the timer cannot see as held;
# those paths get the register clock's period in place of the lane clock's, and the gates inside reset_sync have no
# names before synthesis
set reset_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_reset_sync/*] -filter "direction == output"]
if {[llength $reset_outputs]} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_tl_n] -through $reset_outputs
  set_max_delay 4000 -ignore_clock_latency -through [get_pins u_aon/sw_rst_n] -through $reset_outputs
}
