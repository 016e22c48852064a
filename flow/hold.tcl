# In shift mode the tester drives the resets and the chains' inputs on the shift clocks, and reset_sync passes the
# reset pins straight through, so the resets' removal and hold checks count there. The flow's own constraints are
# the functional mode's, so this pass repairs the routed layout once more with shift mode's constraints.
set eco_from 6_eco
set eco_stage 6_hold
set eco_sdc [file join constraints $::env(LEVEL)_shift.sdc]
source [file join $::env(FLOW_DIR) eco.tcl]
