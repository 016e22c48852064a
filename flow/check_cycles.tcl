# cycles per maximum-size packet of each port and direction, from the log of the testbench's workload run; exits 1
# over the target or when the log lacks a figure
lassign $argv log_file target table_file
source [file join [file dirname [info script]] checks.tcl]

set stream [open $log_file]
set lines [split [read $stream] \n]
close $stream

# The bench gives the lanes' figure (transmit) and the adapter's (receive) for each port, and the worst of them as
# its figure.
set rates [dict create]
set figure ""
set verdict ""
foreach line $lines {
  regexp {^FIGURE packet_cycles (\S+)$} $line -> figure
  if {$line ne "" && ![string match "- *" $line]} {
    set verdict $line
  }
  if {![string match "port *" $line]} {
    continue
  }
  # the far end's hunt during traffic, which the bench judges itself; it is no rate
  if {[regexp {^port \d+: \d+ requests of the far end's hunt answered, \d+ cycles between the headers around an echo$} $line]} {
    continue
  }
  if {![regexp {^port (\d+): ([\d.]+) cycles per packet on the lanes, ([\d.]+) at the adapter$} $line -> port transmit receive]} {
    fault "unparsed line: $line"
    continue
  }
  dict set rates $port [list $transmit $receive]
}
if {$verdict ne "BENCH PASS"} {
  fault "the workload run ends with \"$verdict\", not BENCH PASS"
}

set table [open $table_file w]
puts $table [format "%-6s %10s %10s" port transmit receive]
set worst 0.0
for {set port 0} {$port < 4} {incr port} {
  if {![dict exists $rates $port]} {
    fault "port $port has no figure"
    continue
  }
  lassign [dict get $rates $port] transmit receive
  puts $table [format "%-6s %10.2f %10.2f" $port $transmit $receive]
  foreach direction {transmit receive} value [list $transmit $receive] {
    set worst [expr {max($worst, $value)}]
    if {$value > $target} {
      fault "port $port $direction takes $value cycles per packet, the target is $target"
    }
  }
}
close $table
if {![string is double -strict $figure]} {
  fault "the log has no FIGURE packet_cycles"
} elseif {abs($figure - $worst) > 0.005} {
  fault [format "FIGURE packet_cycles gives %s, the worst port %.2f" $figure $worst]
}

set stream [open $table_file]
puts -nonewline [read $stream]
close $stream
puts [format "worst %.2f cycles per packet, target %s" $worst $target]
finish_check cycles
