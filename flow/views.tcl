source [file join $::env(FLOW_DIR) load.tcl]
load_design $::env(VIEW_STAGE)

# abstract with every used layer closed, and a timing model at the slow corner
write_abstract_lef -bloat_occupied_layers [file join $results $level.lef]
estimate_parasitics -placement
write_timing_model -library_name ${level}_SS [file join $results ${level}_SS.lib]
