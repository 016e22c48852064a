# placement grid of the kit
set site_width 0.054
set row_height 0.27

# Outline: the specification's die of 240.192 x 150.12 um, 1.6:1 long side east-west, under its area goal. The core
# keeps the 544 rows fixed at RTL freeze, a whole multiple of eight rows so that the north macros' pins stay on M4
# tracks, and takes the die's width less 1.08 um a side; the north margin is 1.08 um and the south 2.16 um.
set core_rows 544
set core_sites 4408
set core_margin_x 1.08
set core_margin_south 2.16
set core_margin_north 1.08

set core_llx $core_margin_x
set core_lly $core_margin_south
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_north}]

# always-on strip along the west edge, and over the band at the north edge
set strip_sites 50
set north_strip_rows 8
set strip_urx [expr {$core_llx + $strip_sites * $site_width}]
set north_strip_lly [expr {$core_ury - $north_strip_rows * $row_height}]

# band holding tl_aon, as tall as the core less the north strip, and 51 steps of the 0.432 um grid shared by sites
# and M4/M5 tracks wide: about 70% density needs less, and the band's pins and buffers keep it at 22 um at least
set band_halo 0.54
set band_grid 0.432
set band_steps 51
set block_llx [expr {$strip_urx + $band_halo}]
set block_lly $core_lly
set block_height [expr {$north_strip_lly - $band_halo - $block_lly}]
set block_width [expr {$band_steps * $band_grid}]
set block_urx [expr {$block_llx + $block_width}]
set block_ury [expr {$block_lly + $block_height}]

# always-on strip along the band's east edge, for the clamps of the signals into the band
set east_strip_sites 30
set east_strip_llx [expr {$block_urx + $band_halo}]
set east_strip_urx [expr {$east_strip_llx + $east_strip_sites * $site_width}]

# domain split, halfway across a halo east of that strip
set split_x [expr {$east_strip_urx + $band_halo / 2}]

# each port owns a quarter of the west and east edges, port 0 northmost
set quarter [expr {($core_ury - $core_lly) / 4}]
proc port_span {port} {
  global core_ury quarter
  set top [expr {$core_ury - $port * $quarter}]
  return [list [expr {$top - $quarter}] $top]
}

# west edge: power handshake at the north end, test at the south end
set pwr_span [list [expr {$block_ury - 3.0}] $block_ury]
set test_span [list $block_lly [expr {$block_lly + 6.0}]]
proc lane_span {port} {
  global pwr_span test_span
  lassign [port_span $port] low high
  if {$port == 0} {
    set high [expr {[lindex $pwr_span 0] - 0.5}]
  }
  if {$port == 3} {
    set low [expr {[lindex $test_span 1] + 0.5}]
  }
  return [list $low $high]
}

# north edge over the band: register port
set cfg_span [list [expr {$block_llx + 0.5}] [expr {$block_urx - 0.5}]]
