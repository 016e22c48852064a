set ::env(CORNERS) {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
read_layout $::env(CHECK_LAYOUT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# open items may cover a level's router violations and negative slack
set open_items {}
if {[file exists $::env(PENDING)]} {
  set pending [open $::env(PENDING)]
  while {[gets $pending line] >= 0} {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend open_items $key
    }
  }
  close $pending
}
proc unless_open {item message} {
  global open_items
  if {$item in $open_items} {
    puts "open $item: $message"
  } else {
    fault $message
  }
}

# legal placement, macros included
if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# every supply pin on a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" supply
    }
  }
}

# every signal net with a driver and a load has wires, and the wires join its pins
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    fault "net [$net getName] has no wires" unrouted
  } else {
    incr routed
  }
}
set wiring_faults [wiring_faults]
if {$wiring_faults > 0} {
  fault "$wiring_faults wiring faults (opens, dead ends, rings)"
}
puts "routed nets: $routed"

# the router's own rules, counted afresh on the saved wires
set drc_report [file join $::env(CHECK_OUT) drc.rpt]
set markers 0
if {[catch {detailed_route -check_only -output_drc $drc_report} message]} {
  fault "the router's rule check did not run: $message"
}
if {[file exists $drc_report]} {
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "router violations: $markers"
if {$markers > 0} {
  unless_open $::env(LEVEL):routing "$markers router violations"
}

# Unconstrained endpoints of the main mode. The timer also lists an input pin that drives nothing (unused address
# and data bits of the register port), which has no path to time, and a pin that only a maximum-delay bound from
# an unclocked input reaches (the band's power handshake and reset pins), whose path is timed against that bound;
# the check reports both kinds and counts neither as a fault.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set listed 0
set unused 0
set bounded 0
foreach line [split $unconstrained \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    set listed 1
  } elseif {[regexp {^Warning: (.*)} $line -> text]} {
    set listed 0
    fault "constraints: $text"
  } elseif {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      incr unused
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
      sta::redirect_string_begin
      report_checks -to $pins -path_delay max -format end
      set path [sta::redirect_string_end]
      if {[regexp {max_delay|path delay} $path] && [regexp {\(MET\)|\(VIOLATED\)} $path]} {
        puts "bounded endpoint: $name"
        incr bounded
        continue
      }
    }
    fault "constraints: $name is an unconstrained endpoint" unconstrained
  }
}
puts "unused input pins: $unused, endpoints reached only by a bound: $bounded"

# setup at the slow corner and hold at the fast one, on the extracted wires
read_spef $::env(CHECK_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set setup [worst_slack -max -corner SS]
set hold [worst_slack -min -corner FF]
puts [format "setup slack SS %.1f ps, hold slack FF %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
  unless_open $::env(LEVEL):slack [format "negative slack: setup %.1f ps, hold %.1f ps" $setup $hold]
}

finish_check route
