source [file join $::env(FLOW_DIR) outline.tcl]

# floorplan
set die_area [list 0 0 $die_urx $die_ury]
set core_area [list $core_llx $core_lly $core_urx $core_ury]
set tap_distance 25

# macro rows: three mirrored pairs per port, pins facing a shared channel;
# ports 0 and 1 along the north edge, 2 and 3 along the south edge, TX buffers west of RX buffers
set macro_channel 11.016
set macro_row_start [expr {$split_x + 4.05}]
set macro_east_margin 12.0
set macro_pair_gap [expr {($core_urx - $macro_east_margin - $macro_row_start - 6 * (2 * 8.36 + $macro_channel)) / 5}]
set macro_halo 1.08
set macro_rows {
  north {0 tx 1 tx 0 rx 0 rx 1 rx 1 rx}
  south {2 tx 3 tx 2 rx 2 rx 3 rx 3 rx}
}

# pins: lanes west, adapters east, ports north to south
set pin_plan {}
for {set port 0} {$port < 4} {incr port} {
  set lane [lane_span $port]
  lappend pin_plan [list left M6 $lane ln${port}_rx_* ln${port}_cg_*]
  lappend pin_plan [list left M4 $lane ln${port}_tx_* ln${port}_cr_*]
  set side [port_span $port]
  lappend pin_plan [list right M6 $side ad${port}_tx_ready ad${port}_tx_path_ready* ad${port}_rx_valid \
    ad${port}_rx_data* ad${port}_rx_last ad${port}_rx_bytes* ad${port}_rx_adapter* ad${port}_rx_hopid* ad${port}_rx_pdf*]
  lappend pin_plan [list right M4 $side ad${port}_tx_valid ad${port}_tx_data* ad${port}_tx_last \
    ad${port}_tx_bytes* ad${port}_tx_path* ad${port}_tx_pdf* ad${port}_rx_ready ad${port}_rx_path_ready*]
}
# the lane clock enters mid-east; its reset enters beside the band's switched reset, since one gate joins the two
set middle [expr {($core_lly + $core_ury) / 2}]
lappend pin_plan [list right M4 [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]] clk_tl]
lappend pin_plan [list left M6 [list [expr {$middle - 0.3}] [expr {$middle + 0.3}]] rst_tl_n]
lappend pin_plan [list left M4 $pwr_span pwr_*]
lappend pin_plan [list left M6 $test_span scan_in_tl*]
lappend pin_plan [list left M4 $test_span scan_out_tl* scan_in_cfg* scan_out_cfg* scan_en test_mode]
lappend pin_plan [list top M5 $cfg_span cfg_* clk_cfg rst_cfg_n]

# power grid: VDD_SW over the ports and macros, VDD_AON over the strip and band, VSS shared; the M6 pair of
# straps nearest the band's top edge passes 0.7 um above it, clear of its register-port pins there
set power_net VDD_SW
set aon_power_net VDD_AON
set ground_net VSS
set grid_straps {
  M5 {width 0.312 spacing 0.408 pitch 4.32 offset 0.9}
  M6 {width 0.288 spacing 0.096 pitch 4.32 offset 2.5}
  M7 {width 0.544 spacing 0.16 pitch 8.64 offset 2.0}
  M8 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
  M9 {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
}
set grid_pin_layer M9
set bump_pitch 50.0
set bump_pad 16.0

# routing: M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# scan: five clk_tl chains a port, each ending on the data pin of its scan output's clamp
set scan_chains {}
for {set port 0} {$port < 4} {incr port} {
  lappend scan_chains [list clock clk_tl scope "u_port${port}\[./\]" count 5 first [expr {5 * $port}] \
    in scan_in_tl out {u_clamp_scan.g_bit[%d].g_low.u_and/A}]
}
set scan_max_length 1100

# placement; repair, the clock tree and hold bring utilization up to 66%
set place_density 0.75
set utilization_range {0.58 0.70}

# clock tree; one skew bound for the whole tree keeps the port registers near the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 20
set small_clocks {}

# repair margins in ps, for the step from estimated to extracted wires; placement keeps back what the clock tree's
# derated skew will take
set place_setup_margin 37
set setup_margin 10
set hold_margin 5

# global routing keeps a quarter of each layer for the detailed router
set routing_adjustment 0.25
