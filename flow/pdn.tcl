source [file join $::env(FLOW_DIR) load.tcl]
load_design 2_floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground

if {[info exists aon_power_net]} {
  add_global_connection -net $aon_power_net -inst_pattern {^u_aon$} -pin_pattern "^${aon_power_net}\$" -power
  add_global_connection -net $ground_net -inst_pattern {^u_aon$} -pin_pattern "^${ground_net}\$" -ground
  connect_strip_supply
}

# domains
set_voltage_domain -name CORE -power $power_net -ground $ground_net
if {[info exists aon_power_net]} {
  set_voltage_domain -name AON -region AON -power $aon_power_net -ground $ground_net
}

# straps of one domain, with vias between each layer and the next one up
proc add_grid {grid} {
  global grid_straps
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_connect -grid $grid -layers {M1 M2}
  set lower M2
  dict for {layer strap} $grid_straps {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    add_layer_connect $grid $lower $layer
    set lower $layer
  }
}

# cut pitches that keep the stacked vias above M6 within the deck's spacing
proc add_layer_connect {grid lower upper} {
  switch "$lower $upper" {
    "M6 M7" { add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch 0.078 }
    "M8 M9" { add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch 0.114 }
    default { add_pdn_connect -grid $grid -layers [list $lower $upper] }
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_grid core
if {[info exists aon_power_net]} {
  define_pdn_grid -name aon -voltage_domains AON -pins $grid_pin_layer
  add_grid aon
}

# register files: M5 straps across their M4 supply bars, up to the M6 straps
if {[llength [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] > 0} {
  define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 0.5
  add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid register_files -layers {M4 M5}
  add_pdn_connect -grid register_files -layers {M5 M6}
}

# the band: its M5 supply pins join the M6 straps above it
if {[info exists aon_power_net]} {
  define_pdn_grid -name band -macro -instances {^u_aon$} -voltage_domains AON -halo 0
  add_pdn_connect -grid band -layers {M5 M6}
}

pdngen

# VSS is one net: each ground strap of the strip and band is joined to the core's strap in line with it
if {[info exists aon_power_net]} {
  set ground [$block findNet $ground_net]
  set bridge [odb::dbSWire_create $ground ROUTED]
  set split [expr {round($split_x * $dbu)}]
  set reach [expr {round(6.0 * $dbu)}]
  set joined 0
  foreach layer_name {M2 M6 M8} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set west [dict create]
    set east [dict create]
    foreach swire [$ground getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set key "[$box yMin] [$box yMax]"
        if {[$box xMax] <= $split && [$box xMax] > $split - $reach} {
          dict set west $key [$box xMax]
        }
        if {[$box xMin] >= $split && [$box xMin] < $split + $reach} {
          dict set east $key [$box xMin]
        }
      }
    }
    dict for {key west_end} $west {
      if {[dict exists $east $key]} {
        lassign $key y_low y_high
        odb::dbSBox_create $bridge $layer $west_end $y_low [dict get $east $key] $y_high STRIPE
        incr joined
      }
    }
  }
  puts "pdn: $joined ground straps joined across the split"
}
check_power_grid -net $ground_net
check_power_grid -net $power_net
if {[info exists aon_power_net]} {
  check_power_grid -net $aon_power_net
}

# the top is fed from bumps: list the feed points under each pad for sign-off
if {[info exists bump_pitch]} {
  source [file join $::env(FLOW_DIR) bumps.tcl]
}

save_stage 3_pdn
