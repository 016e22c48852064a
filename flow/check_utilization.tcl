# holds a level's layout to its settings' utilization range, counting a hardened block by the cell area that its own
# check wrote; exits 1 outside the range
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
read_layout $::env(CHECK_LAYOUT)
set block [ord::get_db_block]

set band_cells 0.0
if {[llength [dict get [layout_areas $block] blocks]] > 0} {
  set band_cells [band_cell_area $::env(BAND_FIGURES)]
  if {$band_cells == 0.0} {
    fault "the band's cell area is missing from $::env(BAND_FIGURES)"
  }
}
set figures [core_utilization $block $band_cells]
puts "[utilization_text $figures], range [join [lmap bound $utilization_range {format %.0f%% [expr {100 * $bound}]}] { to }]"
check_utilization_range [dict get $figures utilization] $utilization_range

set stream [open $::env(CHECK_FIGURES) w]
puts $stream [format "cell_area_um2 %.1f" [dict get $figures cells]]
close $stream

finish_check utilization
