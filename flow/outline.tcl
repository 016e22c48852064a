# placement grid of the kit
set site_width 0.054
set row_height 0.27

# synthesized cell area of each level, with the growth of its flops into their scan twins
proc lef_sizes {file} {
  set sizes [dict create]
  set master ""
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(MACRO|SITE) (\S+)} $line -> kind name]} {
      set master [expr {$kind eq "MACRO" ? $name : ""}]
    } elseif {$master ne "" && [regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
    }
  }
  close $stream
  return $sizes
}
set master_area [lef_sizes $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef]
foreach flavour {R L SL} {
  set master_area [dict merge $master_area [lef_sizes $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
}

set synth_dir [file dirname $::env(RESULTS)]
proc synthesized_area {level} {
  global synth_dir master_area
  set stream [open [file join $synth_dir $level 1_synth_figures.txt]]
  set area [dict get [read $stream] cell_area_um2]
  close $stream
  set stream [open [file join $synth_dir $level 1_synth_cells.txt]]
  set cells [split [read $stream] \n]
  close $stream
  set macros 0
  foreach line [lrange $cells [lsearch -glob $cells {*design hierarchy*}] end] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $line -> count edge drive flavour]} {
      set plain [dict get $master_area DFF${edge}QNx${drive}_ASAP7_75t_$flavour]
      set twin [dict get $master_area SDF${edge}x${drive}_ASAP7_75t_$flavour]
      set area [expr {$area + $count * ($twin - $plain)}]
    } elseif {[regexp {^\s*(\d+)\s+[\d.]+\s+fakeregfile_128x64$} $line -> count]} {
      set macros $count
    }
  }
  return [list $area [expr {$macros * [dict get $master_area fakeregfile_128x64]}]]
}
lassign [synthesized_area tl_aon] band_cell_area
lassign [synthesized_area barberry_tl] top_cell_area sram_area

# top core at 66% utilization: cells of both levels with 10% for repair, the clock tree and hold, and the register
# files
set growth 1.10
set utilization 0.66
set cell_area [expr {($top_cell_area + $band_cell_area) * $growth}]
set core_target [expr {($cell_area + $sram_area) / $utilization}]

# 1.6:1, long side east-west; whole multiples of eight rows keep the north macros' pins on M4 tracks
set core_rows [expr {8 * round(sqrt($core_target / 1.6) / $row_height / 8)}]
set core_sites [expr {round($core_target / ($core_rows * $row_height) / $site_width)}]
set core_margin_x 1.08
set core_margin_y 2.16

set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_sites * $site_width}]
set core_ury [expr {$core_lly + $core_rows * $row_height}]
set die_urx [expr {$core_urx + $core_margin_x}]
set die_ury [expr {$core_ury + $core_margin_y}]

# always-on strip along the west edge, and over the band at the north edge
set strip_sites 50
set north_strip_rows 8
set strip_urx [expr {$core_llx + $strip_sites * $site_width}]
set north_strip_lly [expr {$core_ury - $north_strip_rows * $row_height}]

# band holding tl_aon, as tall as the core less the north strip, and as wide as about 70% density needs within 22 to
# 25 um; its width and corner sit on the 0.432 um grid shared by sites and M4/M5 tracks
set band_halo 0.54
set band_density 0.70
set band_grid 0.432
set block_llx [expr {$strip_urx + $band_halo}]
set block_lly $core_lly
set block_height [expr {$north_strip_lly - $band_halo - $block_lly}]
set band_core_height [expr {$block_height - 2 * $band_halo}]
set band_core_width [expr {$band_cell_area * $growth / $band_density / $band_core_height}]
set band_steps [expr {int(ceil(($band_core_width + 2 * $band_halo) / $band_grid))}]
set band_steps [expr {min(max($band_steps, int(ceil(22.0 / $band_grid))), int(floor(25.0 / $band_grid)))}]
set block_width [expr {$band_steps * $band_grid}]
set block_urx [expr {$block_llx + $block_width}]
set block_ury [expr {$block_lly + $block_height}]

# domain split, halfway across the halo east of the band
set split_x [expr {$block_urx + $band_halo / 2}]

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
