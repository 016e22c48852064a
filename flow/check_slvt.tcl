# counts the SLVT share of a level's cells, and of both levels once the other level's count is given; exits 1 at or
# over the limit
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
read_layout $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

# Cells are the instances with a signal pin, tie cells among them. Taps, endcaps, fill and decap are all RVT and
# carry no function, so they are left out rather than let them dilute the share.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

proc judge {name slvt cells} {
  global limit
  if {$cells == 0} {
    fault "$name has no cells"
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt %s: %d of %d cells, %.1f%%" $name $slvt $cells $share]
  if {$share >= $limit} {
    fault [format "%s: %d of %d cells are SLVT (%.1f%%), the limit is under %s%%" $name $slvt $cells $share $limit]
  }
}
judge [$block getName] $slvt $cells
set stream [open $::env(CHECK_FIGURES) w]
puts $stream "cells $cells"
puts $stream "slvt_cells $slvt"
close $stream

# both levels
if {[info exists ::env(OTHER_FIGURES)]} {
  set stream [open $::env(OTHER_FIGURES)]
  set other [read $stream]
  close $stream
  if {![dict exists $other cells] || ![dict exists $other slvt_cells]} {
    fault "$::env(OTHER_FIGURES) holds no cell counts"
  } else {
    judge "both levels" [expr {$slvt + [dict get $other slvt_cells]}] [expr {$cells + [dict get $other cells]}]
  }
}

finish_check slvt
