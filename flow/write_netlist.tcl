source [file join $::env(FLOW_DIR) load.tcl]

# no constraints, because the estimate leaves out the nets of a clock that they declare ideal
unset -nocomplain ::env(SDC)
load_design $::env(VIEW_STAGE)

# the stage's netlist, and wire parasitics estimated from where its cells stand
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
