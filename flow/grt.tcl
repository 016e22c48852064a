set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
load_design 5_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file [file join $results 5_grt_congestion.rpt] -allow_congestion

# repair on the routed estimate, then route again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
settle_strip
check_placement -verbose
global_route -congestion_report_file [file join $results 5_grt_congestion.rpt]

# timing on the global routes, each check at its corner
estimate_parasitics -global_routing
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > [file join $results 5_grt_paths.txt]
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> [file join $results 5_grt_paths.txt]
report_tns > [file join $results 5_grt_timing.txt]
report_wns >> [file join $results 5_grt_timing.txt]
report_worst_slack -min >> [file join $results 5_grt_timing.txt]
report_design_area >> [file join $results 5_grt_timing.txt]

save_stage 5_grt
