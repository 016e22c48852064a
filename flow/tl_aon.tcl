source [file join $::env(FLOW_DIR) outline.tcl]

# floorplan: the band less its halo
set die_area [list 0 0 $block_width $block_height]
set core_area [list 0.54 0.54 [expr {$block_width - 0.54}] [expr {$block_height - 0.54}]]
set tap_distance 25
set macro_halo 0

# pins in the block's own coordinates, matching the top's pins and the ports beside the band
proc shift_span {span offset} {
  lassign $span low high
  return [list [expr {$low - $offset}] [expr {$high - $offset}]]
}
proc clip_span {span} {
  global block_height
  lassign $span low high
  return [list [expr {max($low, 1.0)}] [expr {min($high, $block_height - 1.0)}]]
}
set pin_plan {}
for {set port 0} {$port < 4} {incr port} {
  set side [clip_span [shift_span [port_span $port] $block_lly]]
  lappend pin_plan [list right M4 $side cp${port}_* fill${port}_* st${port}_* pw${port}_*]
}

# the isolation enables leave mid-height towards the clamps of each strip
set middle [expr {$block_height / 2}]
lappend pin_plan [list right M4 [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]] sw_rst_n iso_east_n iso_east]
lappend pin_plan [list left M4 [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]] iso_west_n]
lappend pin_plan [list left M4 [shift_span $pwr_span $block_lly] pwr_*]
lappend pin_plan [list left M4 [shift_span $test_span $block_lly] scan_in_cfg* scan_out_cfg* scan_en test_mode]
lappend pin_plan [list top M5 [shift_span $cfg_span $block_llx] cfg_* clk_cfg rst_cfg_n]

# power grid: rails and M5 straps, which are the block's supply pins
set power_net VDD_AON
set ground_net VSS
set grid_straps {
  M5 {width 0.12 spacing 0.6 pitch 4.32 offset 0.9}
}
set grid_pin_layer M5

# routing: the top crosses the band on M6
set signal_layers M2-M5
set clock_layers M4-M5

# placement; the band is sized for about 70% density, or less where its width stops at 22 um, as it does at 23
# paths (59% once its switched inputs lost their port buffers)
set place_density 0.80
set utilization_range {0.55 0.80}

# scan: five clk_cfg chains
set scan_chains {
  {clock clk_cfg scope {} count 5 first 0 in scan_in_cfg out scan_out_cfg}
}
set scan_max_length 1000

# clock tree; one skew bound for the whole tree keeps the port registers near the mean arrival
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 20
set small_clocks {}

# repair margins in ps, for the step from estimated to extracted wires; placement keeps back what the clock tree's
# derated skew will take
set place_setup_margin 0
set setup_margin 10
set hold_margin 10

# global routing keeps a quarter of each layer for the detailed router
set routing_adjustment 0.25
