# steps of the flow that use the place-and-route tool's own commands or options; flow/load.tcl sources this file

# repair on extracted wires in rounds, each routed and kept only if it gained
proc repair_on_extracted_wires {rules hold_margin bottom_layer top_layer} {
  repair_routed_timing -rounds 3 -setup_margin 0 -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# opens, dead ends and rings in the routed wires
proc wiring_faults {} {
  return [check_wiring]
}

# failing paths by register, as a table
proc report_failing_registers {file} {
  report_failing_paths -bits -format tsv -file $file
}

# GDS from the database, with the cells' and blocks' own layouts
proc write_layout_gds {technology cell_layouts empty_masters block_names file} {
  set blocks [expr {[llength $block_names] ? [list -blocks $block_names] : {}}]
  write_gds -tech $technology -cells $cell_layouts -allow_empty $empty_masters {*}$blocks $file
}
