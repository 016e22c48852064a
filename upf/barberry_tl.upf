upf_version 2.1
set_design_top barberry_tl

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
create_power_domain PD_AON -supply {primary SS_AON} -elements {
  u_aon
  u_clamp_lane0 u_clamp_lane1 u_clamp_lane2 u_clamp_lane3 u_clamp_scan
  u_clamp_handshake0 u_clamp_handshake1 u_clamp_handshake2 u_clamp_handshake3
  u_clamp_idle0 u_clamp_idle1 u_clamp_idle2 u_clamp_idle3
}

# The platform regulator switches VDD_SW outside the block, so it enters as a supply port with an off state and the
# block holds no power switch.
add_port_state VDD_AON -state {ON 0.63 0.7 0.77}
add_port_state VDD_SW -state {ON 0.63 0.7 0.77} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst barberry_tl_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state ports_on -pst barberry_tl_pst -state {ON ON GND}
add_pst_state ports_off -pst barberry_tl_pst -state {ON OFF GND}

# port buffers of the west edge and of the north edge over the band, in the always-on strip
set_repeater strip_buffers -domain PD_SW -applies_to both -repeater_supply SS_AON -elements {
  ln0_rx_data ln0_rx_bvalid ln0_rx_mark ln0_cg_valid ln0_cg_sync ln0_cg_hopid ln0_cg_limit
  ln0_tx_data ln0_tx_bvalid ln0_cr_valid ln0_cr_sync ln0_cr_hopid ln0_cr_limit
  ln1_rx_data ln1_rx_bvalid ln1_rx_mark ln1_cg_valid ln1_cg_sync ln1_cg_hopid ln1_cg_limit
  ln1_tx_data ln1_tx_bvalid ln1_cr_valid ln1_cr_sync ln1_cr_hopid ln1_cr_limit
  ln2_rx_data ln2_rx_bvalid ln2_rx_mark ln2_cg_valid ln2_cg_sync ln2_cg_hopid ln2_cg_limit
  ln2_tx_data ln2_tx_bvalid ln2_cr_valid ln2_cr_sync ln2_cr_hopid ln2_cr_limit
  ln3_rx_data ln3_rx_bvalid ln3_rx_mark ln3_cg_valid ln3_cg_sync ln3_cg_hopid ln3_cg_limit
  ln3_tx_data ln3_tx_bvalid ln3_cr_valid ln3_cr_sync ln3_cr_hopid ln3_cr_limit
  rst_tl_n pwr_sw_req pwr_sw_ack pwr_sw_good test_mode scan_en
  scan_in_tl scan_out_tl scan_in_cfg scan_out_cfg
  clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
}

# The clamps are iso_clamp instances of the top, one gate per bit, so each strategy names them with -instance against
# the port that they isolate, and no isolation cell is inserted. The band's enables are active low for the AND clamps
# and active high for the OR clamps.
set_isolation clamp_west -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 0 -isolation_signal u_aon/iso_west_n -isolation_sense low -elements {
  u_clamp_lane0/d u_clamp_lane1/d u_clamp_lane2/d u_clamp_lane3/d u_clamp_scan/d
} -instance {
  {u_clamp_lane0 u_clamp_lane0/d} {u_clamp_lane1 u_clamp_lane1/d} {u_clamp_lane2 u_clamp_lane2/d}
  {u_clamp_lane3 u_clamp_lane3/d} {u_clamp_scan u_clamp_scan/d}
}
set_isolation clamp_east -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 0 -isolation_signal u_aon/iso_east_n -isolation_sense low -elements {
  u_clamp_handshake0/d u_clamp_handshake1/d u_clamp_handshake2/d u_clamp_handshake3/d
} -instance {
  {u_clamp_handshake0 u_clamp_handshake0/d} {u_clamp_handshake1 u_clamp_handshake1/d}
  {u_clamp_handshake2 u_clamp_handshake2/d} {u_clamp_handshake3 u_clamp_handshake3/d}
}
set_isolation clamp_idle -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 1 -isolation_signal u_aon/iso_east -isolation_sense high -elements {
  u_clamp_idle0/d u_clamp_idle1/d u_clamp_idle2/d u_clamp_idle3/d
} -instance {
  {u_clamp_idle0 u_clamp_idle0/d} {u_clamp_idle1 u_clamp_idle1/d} {u_clamp_idle2 u_clamp_idle2/d}
  {u_clamp_idle3 u_clamp_idle3/d}
}

# both supplies have the same voltage
set_level_shifter no_shift_aon -domain PD_AON -applies_to both -no_shift
set_level_shifter no_shift_sw -domain PD_SW -applies_to both -no_shift
