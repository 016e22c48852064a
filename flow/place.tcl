source [file join $::env(FLOW_DIR) load.tcl]
load_design 3_pdn
set block [ord::get_db_block]

# port buffers first, so that placement's own repair finds the always-on ports already buffered in the strip,
# on VDD_AON and untouched
buffer_ports

if {[info exists aon_power_net]} {
  source [file join $::env(FLOW_DIR) strip_buffers.tcl]
  source [file join $::env(FLOW_DIR) strip_clamps.tcl]
}

# Setup repair removes buffers that cost delay, a port's among them, and every port needs its own buffer: the nets
# between the ports and their buffers are kept from repair.
set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$load getMaster] getName]]} {
    set_dont_touch [sta::db_to_sta_net $net]
    incr kept_port_nets
  }
}
puts "place: $kept_port_nets port nets kept from repair"

# first placement, for the chains' order
global_placement -timing_driven -density $place_density

source [file join $::env(FLOW_DIR) scan_stitch.tcl]

# timing-driven placement with the chains, then repair and legalization
global_placement -timing_driven -incremental -density $place_density

# The placer pulls an input's port buffer towards its loads, so that the adapter's own driver carries the wire from
# the east edge: the TX path pins run about 125 um to the ingress beside the TX buffers, and 97 um of it hung on
# the pin. Each east input's buffer goes back beside its pin, to drive that wire itself.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_east [[$block getDieArea] xMax]
set east_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[$box xMax] != $die_east || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation [expr {round(($core_urx - 2.0) * $dbu)}] $pin_y
  incr east_buffers
}
puts "place: $east_buffers east input buffers beside their pins"

estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
settle_strip

check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $results 4_place_paths.txt]
report_tns > [file join $results 4_place_timing.txt]
report_wns >> [file join $results 4_place_timing.txt]
report_design_area >> [file join $results 4_place_timing.txt]
report_failing_registers [file join $results 4_place_failing.tsv]

# cell area for the top's utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set figures [open [file join $results 4_place_figures.txt] w]
puts $figures [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu / $dbu}]]
close $figures

save_stage 4_place
