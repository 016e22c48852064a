upf_version 2.1
set_design_top upf_bad

# supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports {VDD_AON}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}
create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# domains
create_power_domain PD_SW -include_scope -supply {primary SS_SW}
create_power_domain PD_AON -elements {u_band u_clamp_data u_clamp_valid u_clamp_ready u_clamp_idle} \
  -supply {primary SS_AON}
add_port_state VDD_AON -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst upf_bad_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state ports_on -pst upf_bad_pst -state {ON ON GND}
add_pst_state ports_off -pst upf_bad_pst -state {ON OFF GND}

# port buffer on the always-on supply
set_repeater strip_buffers -domain PD_SW -applies_to both -repeater_supply SS_AON -elements {lane_in}

# clamps
set_isolation clamp_low -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 0 -isolation_signal u_band/iso_n -isolation_sense low \
  -elements {u_clamp_data/d u_clamp_valid/d u_clamp_ready/d} \
  -instance {{u_clamp_data u_clamp_data/d} {u_clamp_valid u_clamp_valid/d} {u_clamp_ready u_clamp_ready/d}}
set_isolation clamp_high -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 1 -isolation_signal u_band/iso -isolation_sense high \
  -elements {u_clamp_idle/d} -instance {{u_clamp_idle u_clamp_idle/d}}
set_retention keep_state -domain PD_SW
