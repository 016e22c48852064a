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
create_power_domain PD_AON -elements {u_aon} -supply {primary SS_AON}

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

# The clamps are iso_clamp instances in the RTL, so each strategy names them with -instance, one pair per clamped
# port, and no isolation cell is inserted.
set_isolation clamp_low -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 0 -isolation_signal u_aon/iso -isolation_sense high -elements {
  u_aon/sw0_ln_tx_data u_aon/sw0_ln_tx_bvalid u_aon/sw0_ln_cr_valid u_aon/sw0_ln_cr_sync u_aon/sw0_ln_cr_hopid
  u_aon/sw0_ln_cr_limit u_aon/sw0_cp_ack u_aon/sw0_fill_req u_aon/sw0_st_ack u_aon/sw0_st_data
  u_aon/sw1_ln_tx_data u_aon/sw1_ln_tx_bvalid u_aon/sw1_ln_cr_valid u_aon/sw1_ln_cr_sync u_aon/sw1_ln_cr_hopid
  u_aon/sw1_ln_cr_limit u_aon/sw1_cp_ack u_aon/sw1_fill_req u_aon/sw1_st_ack u_aon/sw1_st_data
  u_aon/sw2_ln_tx_data u_aon/sw2_ln_tx_bvalid u_aon/sw2_ln_cr_valid u_aon/sw2_ln_cr_sync u_aon/sw2_ln_cr_hopid
  u_aon/sw2_ln_cr_limit u_aon/sw2_cp_ack u_aon/sw2_fill_req u_aon/sw2_st_ack u_aon/sw2_st_data
  u_aon/sw3_ln_tx_data u_aon/sw3_ln_tx_bvalid u_aon/sw3_ln_cr_valid u_aon/sw3_ln_cr_sync u_aon/sw3_ln_cr_hopid
  u_aon/sw3_ln_cr_limit u_aon/sw3_cp_ack u_aon/sw3_fill_req u_aon/sw3_st_ack u_aon/sw3_st_data
  u_aon/sw_scan_out_tl
} -instance {
  {u_aon/u_clamp_lane0 u_aon/sw0_ln_tx_data} {u_aon/u_clamp_lane0 u_aon/sw0_ln_tx_bvalid}
  {u_aon/u_clamp_lane0 u_aon/sw0_ln_cr_valid} {u_aon/u_clamp_lane0 u_aon/sw0_ln_cr_sync}
  {u_aon/u_clamp_lane0 u_aon/sw0_ln_cr_hopid} {u_aon/u_clamp_lane0 u_aon/sw0_ln_cr_limit}
  {u_aon/u_clamp_handshake0 u_aon/sw0_cp_ack} {u_aon/u_clamp_handshake0 u_aon/sw0_fill_req}
  {u_aon/u_clamp_handshake0 u_aon/sw0_st_ack} {u_aon/u_clamp_handshake0 u_aon/sw0_st_data}
  {u_aon/u_clamp_lane1 u_aon/sw1_ln_tx_data} {u_aon/u_clamp_lane1 u_aon/sw1_ln_tx_bvalid}
  {u_aon/u_clamp_lane1 u_aon/sw1_ln_cr_valid} {u_aon/u_clamp_lane1 u_aon/sw1_ln_cr_sync}
  {u_aon/u_clamp_lane1 u_aon/sw1_ln_cr_hopid} {u_aon/u_clamp_lane1 u_aon/sw1_ln_cr_limit}
  {u_aon/u_clamp_handshake1 u_aon/sw1_cp_ack} {u_aon/u_clamp_handshake1 u_aon/sw1_fill_req}
  {u_aon/u_clamp_handshake1 u_aon/sw1_st_ack} {u_aon/u_clamp_handshake1 u_aon/sw1_st_data}
  {u_aon/u_clamp_lane2 u_aon/sw2_ln_tx_data} {u_aon/u_clamp_lane2 u_aon/sw2_ln_tx_bvalid}
  {u_aon/u_clamp_lane2 u_aon/sw2_ln_cr_valid} {u_aon/u_clamp_lane2 u_aon/sw2_ln_cr_sync}
  {u_aon/u_clamp_lane2 u_aon/sw2_ln_cr_hopid} {u_aon/u_clamp_lane2 u_aon/sw2_ln_cr_limit}
  {u_aon/u_clamp_handshake2 u_aon/sw2_cp_ack} {u_aon/u_clamp_handshake2 u_aon/sw2_fill_req}
  {u_aon/u_clamp_handshake2 u_aon/sw2_st_ack} {u_aon/u_clamp_handshake2 u_aon/sw2_st_data}
  {u_aon/u_clamp_lane3 u_aon/sw3_ln_tx_data} {u_aon/u_clamp_lane3 u_aon/sw3_ln_tx_bvalid}
  {u_aon/u_clamp_lane3 u_aon/sw3_ln_cr_valid} {u_aon/u_clamp_lane3 u_aon/sw3_ln_cr_sync}
  {u_aon/u_clamp_lane3 u_aon/sw3_ln_cr_hopid} {u_aon/u_clamp_lane3 u_aon/sw3_ln_cr_limit}
  {u_aon/u_clamp_handshake3 u_aon/sw3_cp_ack} {u_aon/u_clamp_handshake3 u_aon/sw3_fill_req}
  {u_aon/u_clamp_handshake3 u_aon/sw3_st_ack} {u_aon/u_clamp_handshake3 u_aon/sw3_st_data}
  {u_aon/u_clamp_scan u_aon/sw_scan_out_tl}
}
set_isolation clamp_high -domain PD_AON -applies_to inputs -source SS_SW -location self -isolation_supply SS_AON \
  -clamp_value 1 -isolation_signal u_aon/iso -isolation_sense high -elements {
  u_aon/sw0_pw_idle u_aon/sw1_pw_idle u_aon/sw2_pw_idle u_aon/sw3_pw_idle
} -instance {
  {u_aon/u_clamp_idle0 u_aon/sw0_pw_idle} {u_aon/u_clamp_idle1 u_aon/sw1_pw_idle}
  {u_aon/u_clamp_idle2 u_aon/sw2_pw_idle} {u_aon/u_clamp_idle3 u_aon/sw3_pw_idle}
}

# both supplies have the same voltage
set_level_shifter no_shift_aon -domain PD_AON -applies_to both -no_shift
set_level_shifter no_shift_sw -domain PD_SW -applies_to both -no_shift
