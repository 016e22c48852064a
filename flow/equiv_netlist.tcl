# tclsh flow/equiv_netlist.tcl IN OUT [-remove_port NAME].. [-tie_pin INSTANCE PIN]..
#
# A copy of a layout netlist for the equivalence checker: physical cells go, the named scan outputs become inner
# wires, and the named pins of a block instance are tied to 0, as the RTL ties the ports' scan outputs.

lassign $argv source target
set removed {}
set tied {}
for {set i 2} {$i < [llength $argv]} {incr i} {
  switch -- [lindex $argv $i] {
    -remove_port { lappend removed [lindex $argv [incr i]] }
    -tie_pin { lappend tied [lindex $argv [incr i]] [lindex $argv [incr i]] }
    default { error "equiv_netlist.tcl: unknown word [lindex $argv $i]" }
  }
}

set stream [open $source]
set text [read $stream]
close $stream
if {[regexp -all {(^|\n)module } $text] != 1} {
  error "equiv_netlist.tcl: $source must hold exactly one module"
}

# statements end at a semicolon; escaped names in these netlists hold none
set kept {}
set dropped 0
set found_ports {}
set found_pins {}
foreach statement [split $text ";"] {
  set words [regexp -inline -all {\S+} $statement]
  set first [lindex $words 0]

  # taps, fill and decaps have no function
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $first]} {
    incr dropped
    continue
  }

  # the header's port list and the scan outputs' declarations
  if {$first eq "module"} {
    regexp {^([^(]*\()(.*)\)\s*$} $statement -> head list
    set ports {}
    foreach port [split $list ,] {
      set port [string trim $port]
      if {$port in $removed} {
        dict set found_ports $port 1
      } else {
        lappend ports $port
      }
    }
    set statement "$head[join $ports ",\n    "])"
  } elseif {$first eq "output" && [lindex $words end] in $removed} {
    regsub {^(\s*)output} $statement {\1wire} statement
  }

  # block pins that the RTL ties
  foreach {instance pin} $tied {
    if {[lindex $words 1] ne $instance} continue
    set start [string first ".$pin\(" $statement]
    if {$start < 0} {
      error "equiv_netlist.tcl: $instance has no pin $pin"
    }
    set open [expr {$start + [string length $pin] + 1}]
    set depth 0
    for {set at $open} {$at < [string length $statement]} {incr at} {
      switch -- [string index $statement $at] {
        ( { incr depth }
        ) { if {[incr depth -1] == 0} break }
      }
    }
    set connection [string range $statement [expr {$open + 1}] [expr {$at - 1}]]
    if {![regexp {^\s*\{(.*)\}\s*$} $connection -> bits]} {
      error "equiv_netlist.tcl: $instance pin $pin is joined to '$connection', whose width is not written out"
    }
    set width [llength [split $bits ,]]
    set statement [string replace $statement [expr {$open + 1}] [expr {$at - 1}] "${width}'b0"]
    dict set found_pins "$instance $pin" 1
  }
  lappend kept $statement
}

foreach port $removed {
  if {![dict exists $found_ports $port]} { error "equiv_netlist.tcl: $source has no port $port" }
}
foreach {instance pin} $tied {
  if {![dict exists $found_pins "$instance $pin"]} { error "equiv_netlist.tcl: $source has no instance $instance" }
}

file mkdir [file dirname $target]
set stream [open $target w]
puts -nonewline $stream [join $kept ";"]
close $stream
puts "equiv_netlist.tcl: $target less $dropped physical cells, [llength $removed] ports and [expr {[llength $tied] / 2}] tied pins"
