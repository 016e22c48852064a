set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
load_design 6_hold
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules [file join $platform rcx_patterns.rules]

# fillers of each threshold flavour, since a gap takes the implant of its neighbours
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
filler_placement $fillers
# fillers take their supply by where they stand, like every other cell
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
if {[info exists aon_power_net]} {
  connect_strip_supply
}
check_placement -verbose
set faults [wiring_faults]
if {$faults > 0} {
  error "final: $faults wiring faults"
}

# layout and netlist, saved ahead of the extraction, which drops the router's patches
save_stage 6_final
write_verilog [file join $results 6_final.v]
write_verilog -include_pwr_gnd [file join $results 6_final_pg.v]

# GDS, with the kit's cells and the band's own layout; the register file has an abstract only
set cell_layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
set block_names {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  lappend cell_layouts [file join $::env(BLOCK_VIEWS) 6_final.gds]
  lappend block_names tl_aon
}
write_layout_gds $platform/KLayout/asap7.lyt $cell_layouts {^fakeregfile_128x64$} $block_names \
  [file join $results 6_final.gds]

# via cells named after the level, since the top's own vias share the band's names with other shapes
exec klayout -zz -r [file join $::env(FLOW_DIR) gds_prefix.py] -rd gds=[file join $results 6_final.gds] \
  -rd prefix=$::env(LEVEL)_

# parasitics and timing at each corner
extract_parasitics -ext_model_file $rules
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > [file join $results 6_final_paths.txt]
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded >> [file join $results 6_final_paths.txt]
report_tns > [file join $results 6_final_timing.txt]
report_wns >> [file join $results 6_final_timing.txt]
report_worst_slack -min >> [file join $results 6_final_timing.txt]
report_clock_skew >> [file join $results 6_final_timing.txt]
report_design_area >> [file join $results 6_final_timing.txt]
