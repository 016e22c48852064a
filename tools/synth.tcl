# gatesyn tools/synth.tcl -threads N -top MODULE -sdc FILE -out DIR [-keep MODULE].. [-blackbox MODULE].. [-dont_touch INSTANCE].. SOURCES..

set threads 1
set kept {}
set boxes {}
set untouched {}
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -threads { set threads [lindex $argv [incr i]] }
    -top { set top [lindex $argv [incr i]] }
    -sdc { set sdc [lindex $argv [incr i]] }
    -out { set out [lindex $argv [incr i]] }
    -keep { lappend kept [lindex $argv [incr i]] }
    -blackbox { lappend boxes [lindex $argv [incr i]] }
    -dont_touch { lappend untouched [lindex $argv [incr i]] }
    default { lappend sources $word }
  }
}
foreach name {top sdc out} {
  if {![info exists $name]} { error "synth.tcl: -$name is missing" }
}
file mkdir $out
set_thread_count $threads

# slow corner libraries, regular threshold first for the units
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform $env(FLOW_HOME)/platforms/asap7
}
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, since the first library sets the units
read_liberty $nldm/fakeregfile_128x64.lib

# barred cells
# DFFHQx4 and the falling-edge flops have no scan twin, scan flops come with scan insertion, and clock gates stand
# only where clock_gate places them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# registers keep their RTL names and polarity, so the equivalence and rtl checks pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy that the power intent and the checks name
foreach module $kept {
  set_keep_hierarchy $module
}

foreach module $boxes {
  read_rtl -blackbox $module
}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# clock gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical *u_icg]

# Instantiated cells that must stay one for one, such as the isolation clamps, some of which take a constant in the
# RTL. The nets on their pins get no buffer either, since one would stand on the wrong supply.
foreach pattern $untouched {
  set cells [get_cells $pattern]
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells]]
}

synthesize
write_netlist $out/1_synth.v

# reports
report_results > $out/1_synth_results.txt
report_cell_usage > $out/1_synth_cells.txt
report_checks -path_count 5 > $out/1_synth_paths.txt

# figures: logic cells leave out buffers and tie cells; the low threshold must stay under a quarter of all cells
set total 0
set logic 0
set area 0.0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} { continue }
  incr total
  set area [expr {$area + [get_property $cell area]}]
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} { incr logic }
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
set figures [open $out/1_synth_figures.txt w]
puts $figures "cells $total"
puts $figures "logic_cells $logic"
puts $figures "cell_area_um2 [format %.1f $area]"
puts $figures "slvt_cells $slvt"
puts $figures "slvt_pct [format %.1f $share]"
close $figures
if {$share >= 25.0} {
  error "synth.tcl: [format %.1f $share]% of the cells are SLVT, against a limit of 25%"
}
