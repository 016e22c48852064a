set ::env(CORNERS) {SS FF}
source [file join $::env(FLOW_DIR) load.tcl]
load_design 4_place
set block [ord::get_db_block]

# clock wires are routed on the upper layers, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# Each register file's clocks come from its own clock gates, which sit among the registers that launch its inputs,
# so the files hang on the register tree one gate deep, like those registers. The skew bound keeps the port
# registers within the port budgets' reach of the mean arrival.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_size 24 \
  -max_skew $clock_max_skew -no_inverters

# a clock with a handful of loads gets no tree, and sign-off wants a buffered clock pin at each of them
foreach clock_port $small_clocks {
  set net [get_nets -of_objects [get_ports $clock_port]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name ${clock_port}_root -net_name ${clock_port}_tree
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, then hold at both, on the legal placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
settle_strip
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
settle_strip
check_placement -verbose

# timing after the tree, each check at its corner
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > [file join $results 5_cts_paths.txt]
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> [file join $results 5_cts_paths.txt]
report_clock_skew > [file join $results 5_cts_skew.txt]
report_tns > [file join $results 5_cts_timing.txt]
report_wns >> [file join $results 5_cts_timing.txt]
report_worst_slack -min >> [file join $results 5_cts_timing.txt]
report_design_area >> [file join $results 5_cts_timing.txt]

save_stage 5_cts
