set faults 0
set fault_kinds [dict create]

proc read_layout {file} {
  if {![file exists $file]} {
    error "layout $file is missing"
  }
  if {[string match *.def $file]} {
    read_def $file
  } else {
    read_db $file
  }
}

# every fault counts; only the first ten of a kind are printed
proc fault {message {kind ""}} {
  global faults fault_kinds
  incr faults
  if {$kind eq ""} {
    puts "FAIL $message"
    return
  }
  dict incr fault_kinds $kind
  if {[dict get $fault_kinds $kind] <= 10} {
    puts "FAIL $message"
  }
}

proc finish_check {name} {
  global faults fault_kinds
  dict for {kind count} $fault_kinds {
    if {$count > 10} {
      puts "FAIL [expr {$count - 10}] more of the kind above ($kind)"
    }
  }
  if {$faults > 0} {
    puts "$name check: $faults faults"
    exit 1
  }
  puts "$name check: passed"
}

# areas in um2 of a level's own cells (fill and decap left out) and register files, and its hardened blocks
proc layout_areas {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set register_files 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      if {[$master getName] eq "fakeregfile_128x64"} {
        set register_files [expr {$register_files + $area}]
      } else {
        lappend blocks $inst
      }
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create cells $cells register_files $register_files blocks $blocks]
}

# utilization as the specification counts it: the cells of both levels and the register files over the core
proc core_utilization {block band_cells} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas [layout_areas $block]
  set used [expr {([dict get $areas cells] + $band_cells + [dict get $areas register_files]) / $core_area}]
  return [dict merge $areas [dict create core $core_area band_cells $band_cells utilization $used]]
}

proc utilization_text {figures} {
  return [format "utilization %.1f%% (cells %.0f, band cells %.0f, register files %.0f, core %.0f um2)" \
    [expr {100 * [dict get $figures utilization]}] [dict get $figures cells] [dict get $figures band_cells] \
    [dict get $figures register_files] [dict get $figures core]]
}

proc check_utilization_range {used range} {
  lassign $range low high
  if {$used < $low || $used > $high} {
    fault [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
  }
}

# a hardened block's cell area, from the figures that its placement wrote
proc band_cell_area {file} {
  set area 0.0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "cell_area_um2"} {
      set area [lindex $line 1]
    }
  }
  close $stream
  return $area
}
