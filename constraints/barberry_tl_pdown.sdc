# the power controller holds the switched domain in reset while it is isolated and off
set_case_analysis 0 [get_pins u_aon/sw_rst_n]

# The clamps are closed while the switched domain is off. The band's timing model keeps only its arcs from the
# register clock to the isolation enables, so the constants are set on its pins.
set_case_analysis 0 [get_pins {u_aon/iso_west_n u_aon/iso_east_n}]
set_case_analysis 1 [get_pins u_aon/iso_east]

source [file join [file dirname [info script]] barberry_tl_func.sdc]
