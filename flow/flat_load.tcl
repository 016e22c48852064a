set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# kit at this session's corner alone, and the register file
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# the band's netlist under its instance in the top, linked from Liberty alone
read_verilog $::env(BAND_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)
set band_instance $::env(BAND_INSTANCE)
if {[get_cells -quiet $band_instance] eq ""} {
  error "flat_load.tcl: the top has no instance $band_instance"
}

# Both SPEFs are read again after the constraints, because the ports' set_load is timed wrongly until then, and in
# the same order, because each file replaces whole the nets that cross into the band. The tree's arrivals, which
# at_mean_arrival measures while the constraints are read, need the parasitics already.
proc read_parasitics {} {
  global band_instance
  read_spef $::env(TOP_SPEF)
  read_spef -path $band_instance $::env(BAND_SPEF)
}
read_parasitics

set tree_built [expr {$::env(CLOCK_TREE_BUILT) eq "1"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Tie cells and outputs that drive nothing may lack parasitics. Any other driver without them would be timed as
# an ideal wire, so the session stops.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {\[WARNING *} $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {$pin eq ""} {
    error "flat_load.tcl: cannot read the annotation report line '$line'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
  lappend bare $name
}
if {[llength $bare]} {
  error "flat_load.tcl: [llength $bare] drivers have no parasitics, [lindex $bare 0] first"
}
