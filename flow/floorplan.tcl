source [file join $::env(FLOW_DIR) load.tcl]
load_design netlist
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# always-on domain over the strip and the band, made ahead of the rows so that they split at its edge
if {[info exists aon_power_net]} {
  create_voltage_domain AON -area [list $core_llx $core_lly $split_x $core_ury]
  [$block findRegion AON] setRegionType EXCLUSIVE
}

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# hardened band
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl_aon"} {
    place_macro -macro_name [$inst getName] -location [list $block_llx $block_lly] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }
}

# register files by port and direction, in name order within each group
set register_files [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    dict lappend register_files [macro_owner [$inst getName]] [$inst getName]
  }
}
foreach key [dict keys $register_files] {
  dict set register_files $key [lsort -dictionary [dict get $register_files $key]]
}

# A file's pins stand in one column along its edge, 0.144 um apart. With an M5 track right over that column, every
# pin's via lands on the one track and the router cannot clear the spacing between them, so each file is placed
# on the 0.108 um grid where the column lies midway between two M5 tracks.
proc pin_column {x orientation} {
  set track_pitch 0.048
  set track_offset 0.012
  set pin_centre [expr {$orientation eq "MY" ? 8.348 : 0.012}]
  set best ""
  for {set step -2} {$step <= 2} {incr step} {
    set candidate [expr {(round($x / 0.108) + $step) * 108 / 1000.0}]
    set phase [expr {fmod($candidate + $pin_centre - $track_offset + 10 * $track_pitch, $track_pitch)}]
    set miss [expr {abs($phase - $track_pitch / 2)}]
    if {$best eq "" || $miss < $best_miss - 1e-6} {
      set best $candidate
      set best_miss $miss
    }
  }
  return $best
}

# each pair: the west macro turned to face east, the channel, the east macro facing west;
# rows are flush with the north and south core edges, on the M4 track grid
if {[dict size $register_files] > 0} {
  set register_file [[ord::get_db] findMaster fakeregfile_128x64]
  set macro_width [expr {double([$register_file getWidth]) / $dbu}]
  set macro_height [expr {double([$register_file getHeight]) / $dbu}]
  foreach {row slots} $macro_rows {
    if {$row eq "north"} {
      set y [expr {$core_ury - $macro_height}]
    } else {
      set y $core_lly
    }
    set x $macro_row_start
    foreach {port direction} $slots {
      set names [dict get $register_files "$port $direction"]
      dict set register_files "$port $direction" [lrange $names 2 end]
      lassign [lrange $names 0 1] west east
      if {$east eq ""} {
        error "port $port has too few $direction register files for its row"
      }
      set west_x [pin_column $x MY]
      set east_x [pin_column [expr {$x + $macro_width + $macro_channel}] R0]
      place_macro -macro_name $west -location [list $west_x $y] -orientation MY -exact
      place_macro -macro_name $east -location [list $east_x $y] -orientation R0 -exact
      set x [expr {$east_x + $macro_width + $macro_pair_gap}]
    }
  }
  dict for {key names} $register_files {
    if {[llength $names] > 0} {
      error "register files of $key have no place in the rows: $names"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# taps, with rows cut around the macros and the band
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, spread over their stretch of edge on free tracks of their layer
proc strap_bands {layer} {
  global grid_straps core_lly core_ury
  set bands {}
  if {![dict exists $grid_straps $layer]} {
    return $bands
  }
  set strap [dict get $grid_straps $layer]
  set width [dict get $strap width]
  set pair [expr {2 * $width + [dict get $strap spacing]}]
  for {set y [expr {$core_lly + [dict get $strap offset]}]} {$y < $core_ury} {set y [expr {$y + [dict get $strap pitch]}]} {
    lappend bands [list [expr {$y - 0.1}] [expr {$y + $pair + 0.1}]]
  }
  return $bands
}

set used_tracks [dict create]
proc place_pin_row {edge layer_name span patterns} {
  global block tech dbu used_tracks
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] == 0} {
    error "no pins match $patterns"
  }

  set layer [$tech findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  if {$edge eq "left" || $edge eq "right"} {
    set grid [$tracks getGridY]
    set bands [strap_bands $layer_name]
  } else {
    set grid [$tracks getGridX]
    set bands {}
  }
  set free {}
  foreach position $grid {
    set micron [expr {double($position) / $dbu}]
    set blocked 0
    foreach band $bands {
      lassign $band low high
      if {$micron > $low && $micron < $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked && ![dict exists $used_tracks "$edge $layer_name $position"]} {
      lappend free $micron
    }
  }

  lassign $span low high
  set candidates {}
  foreach position $free {
    if {$position >= $low && $position <= $high} {
      lappend candidates $position
    }
  }
  set count [llength $names]
  if {[llength $candidates] < $count} {
    error "$count pins need more than the [llength $candidates] free $layer_name tracks in $span"
  }
  set step [expr {double([llength $candidates]) / $count}]
  set die [$block getDieArea]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $candidates [expr {int(($i + 0.5) * $step)}]]
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      top    { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      bottom { set location [list $position 0] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -force_to_die_boundary
    dict set used_tracks "$edge $layer_name [expr {round($position * $dbu)}]" 1
  }
}

# every pin moves from its centre onto the edge, and says so
suppress_message PPL 70
foreach row $pin_plan {
  lassign $row edge layer span
  place_pin_row $edge $layer $span [lrange $row 3 end]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
    error "pin [$bterm getName] is in no group of the pin plan"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join $::env(FLOW_DIR) scan_swap.tcl]

save_stage 2_floorplan
