set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
load_design 5_grt
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# guides for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -guide_file [file join $results 6_route.guide]

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $results 6_route_drc.rpt] -verbose 1
set opens [wiring_faults]
puts "route: $opens wiring faults"

save_stage 6_route
