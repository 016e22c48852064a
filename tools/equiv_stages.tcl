# gatesyn tools/equiv_stages.tcl STAGES [words of synth.tcl]..
#
# The synthesis of synth.tcl, which also writes its inner stages to STAGES as hints for eqcheck. The stages leave
# the netlist as it is.

set stages [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_plain
proc synthesize {args} {
  global stages
  synthesize_plain {*}$args -stages $stages
}
source [file join [file dirname [info script]] synth.tcl]
