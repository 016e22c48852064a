# the power controller holds the switched domain in reset while it is isolated and off
set_case_analysis 0 [get_pins u_aon/sw_rst_n]

source [file join [file dirname [info script]] barberry_tl_func.sdc]
