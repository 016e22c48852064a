set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
load_design $::env(VIEW_STAGE)
set_propagated_clock [all_clocks]

# abstract with every used layer closed, or a timing model at this session's one corner on the routed wires
if {$::env(VIEW) eq "abstract"} {
  set abstract [file join $results $level.lef]
  if {[info exists bump_pitch]} {
    # a level fed from bumps shows each supply where its bumps land, in place of the tool's whole top-layer straps
    set tool_abstract [file join $results ${level}_tool.lef]
    write_abstract_lef -bloat_occupied_layers $tool_abstract
    source [file join $::env(FLOW_DIR) abstract_supplies.tcl]
  } else {
    write_abstract_lef -bloat_occupied_layers $abstract
  }
} else {
  read_spef [file join $results $::env(VIEW_STAGE).spef]
  write_timing_model -library_name ${level}_$corner [file join $results ${level}_$corner.lib]
}
