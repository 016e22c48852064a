# the switched domain is off and isolated: the isolation register holds 1, seen inverted at its only output, so
# the isolation enables hold every clamp of the top at its value and only the always-on paths are timed
set_case_analysis 0 [get_pins u_power.iso_hold*/QN]

source [file join [file dirname [info script]] tl_aon_func.sdc]
