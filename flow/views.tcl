source [file join $::env(FLOW_DIR) load.tcl]
load_design $::env(VIEW_STAGE)

# abstract with every used layer closed, or a timing model at this session's one corner
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $level.lef]
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner [file join $results ${level}_$corner.lib]
}
