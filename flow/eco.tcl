set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
load_design 6_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]

# repair of the last setup, hold and limit misses on extracted wires; each round routes its changes and keeps only
# what gained
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin 2 -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {[info exists aon_power_net]} {
  connect_strip_supply
  check_strip
}

# saved ahead of the extraction, which drops the router's patches
save_stage 6_eco

# what the repair leaves, on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > [file join $results 6_eco_paths.txt]
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> [file join $results 6_eco_paths.txt]
report_tns > [file join $results 6_eco_timing.txt]
report_wns >> [file join $results 6_eco_timing.txt]
report_worst_slack -min >> [file join $results 6_eco_timing.txt]

