# a small layout that breaks the floorplan rules: the east macro of its pair faces away from the channel, the
# west macro's pin column sits off the midpoint between M5 tracks, the scan output leaves on the wrong edge, a flop
# sits in a macro's keep-out and in no chain, signals may use M9, and the cells fill a sliver of the core
set core_area {0 0 60.048 49.68}
set utilization_range {0.58 0.70}
set macro_halo 1.08
set band_halo 0.54
set macro_channel 11.016
set macro_rows {
  north {0 tx}
}
set pin_plan {
  {left M4 {20 32} clk scan_in*}
  {left M4 {20 32} scan_out*}
}
set scan_chains {
  {clock clk scope {u_port0[./]} count 1 first 0 in scan_in out scan_out}
}
set scan_max_length 1000
set signal_layers M2-M9
