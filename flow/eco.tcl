set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]

# the functional pass works on the routed layout with the flow's constraints; the shift pass sets these three
if {![info exists eco_from]} {
  set eco_from 6_route
  set eco_stage 6_eco
  set eco_sdc $::env(SDC)
}
set ::env(SDC) $eco_sdc
load_design $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]

# The constraints measure the mean clock arrival as they are read, and without parasitics it comes out 27 ps early
# at FF in the band, which loosens the early input budgets that count from it. They are read again on extracted
# wires, as sign-off reads them; the router's last violations, cleared below, only warn here.
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair of the last setup, hold and limit misses on extracted wires; each round routes its changes and keeps only
# what gained. Hold keeps 8 ps, since sign-off read hold 1 to 3 ps below this extraction on both levels, and flat
# timing reads the band's paths a few ps worse than the band alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
repair_on_extracted_wires $rules 8 $bottom_layer $top_layer
if {[info exists aon_power_net]} {
  connect_strip_supply
  check_strip
}

# Router violations that the repair's routes leave (a pin beside a register file's supply bar, say) are cleared
# by taking the wires of their signal nets off and routing those nets again, up to three times. Where a violation
# touches a macro, the nets of that macro's pins within 0.6 um of it come off too, to give the router room.
proc violating_nets {report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(0.6 * $dbu)}]
  set nets [dict create]
  detailed_route -check_only -output_drc $report
  set stream [open $report]
  set macros {}
  while {[gets $stream line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst ne "NULL"} {
        lappend macros $inst
      }
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      foreach inst $macros {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
          }
          set box [$iterm getBBox]
          if {[$box xMax] >= round($x0 * $dbu) - $reach && [$box xMin] <= round($x1 * $dbu) + $reach &&
              [$box yMax] >= round($y0 * $dbu) - $reach && [$box yMin] <= round($y1 * $dbu) + $reach} {
            dict set nets [$net getName] $net
          }
        }
      }
      set macros {}
    }
  }
  close $stream
  return [dict values $nets]
}
for {set round 1} {$round <= 3} {incr round} {
  set nets [violating_nets [file join $results ${eco_stage}_drc.rpt]]
  puts "eco: round $round, [llength $nets] nets with router violations"
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $results ${eco_stage}_drc.rpt] -verbose 1
}

# saved ahead of the extraction, which drops the router's patches
save_stage $eco_stage

# what the repair leaves, on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > [file join $results ${eco_stage}_paths.txt]
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> [file join $results ${eco_stage}_paths.txt]
report_tns > [file join $results ${eco_stage}_timing.txt]
report_wns >> [file join $results ${eco_stage}_timing.txt]
report_worst_slack -min >> [file join $results ${eco_stage}_timing.txt]

