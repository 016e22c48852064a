# bumps on a 50 um grid whose first column is centred on the band, rows centred on the core;
# VDD_AON and VSS alternate over the band, VDD_SW and VSS elsewhere
set sources [dict create]
set band_centre [expr {($block_llx + $block_urx) / 2}]
set core_centre [expr {($core_lly + $core_ury) / 2}]
set first_row [expr {$core_centre - floor(($core_centre - $core_lly) / $bump_pitch) * $bump_pitch}]
set half [expr {$bump_pad / 2}]
set bumps {}
for {set column 0} {$band_centre + $column * $bump_pitch <= $core_urx} {incr column} {
  set x [expr {$band_centre + $column * $bump_pitch}]
  for {set row 0} {$first_row + $row * $bump_pitch <= $core_ury} {incr row} {
    set y [expr {$first_row + $row * $bump_pitch}]
    if {($column + $row) % 2 == 1} {
      set net $ground_net
    } elseif {$column == 0} {
      set net $aon_power_net
    } else {
      set net $power_net
    }
    lappend bumps [list $net $x $y]
  }
}

# feed points: the middle and both ends of every top-layer strap of the bump's net under its pad
set top_layer [[ord::get_db_tech] findLayer $grid_pin_layer]
foreach bump $bumps {
  lassign $bump net_name x y
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
        continue
      }
      set strap_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set low [expr {max($y - $half, double([$box yMin]) / $dbu)}]
      set high [expr {min($y + $half, double([$box yMax]) / $dbu)}]
      if {abs($strap_x - $x) <= $half && $low < $high} {
        foreach point_y [list [expr {$low + 0.5}] [expr {($low + $high) / 2}] [expr {$high - 0.5}]] {
          lappend points [format {["%s", %.3f, %.3f]} $grid_pin_layer $strap_x $point_y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "bump $net_name at ($x, $y) has no $grid_pin_layer strap of its net under it"
  }
  dict lappend sources $net_name {*}$points
}

set bump_file [open [file join $results power_sources.toml] w]
puts $bump_file "# written by flow/bumps.tcl from [llength $bumps] bumps on a $bump_pitch um pitch"
puts $bump_file "\[power\]"
dict for {net_name points} $sources {
  puts $bump_file "sources.$net_name = \[[join $points {, }]\]"
}
close $bump_file
puts "bumps: [llength $bumps] bumps, feed points written to power_sources.toml"
