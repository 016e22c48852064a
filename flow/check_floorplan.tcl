# holds a placed layout and the flow's settings to the floorplan and scan rules; exits 1 on any fault
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
read_layout $::env(CHECK_LAYOUT)
if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
  read_sdc $::env(SDC)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc single_output {inst} {
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f %.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline and utilization
set core [$block getCoreArea]
lassign $core_area llx lly urx ury
foreach {name want have} [list llx $llx [microns [$core xMin]] lly $lly [microns [$core yMin]] \
    urx $urx [microns [$core xMax]] ury $ury [microns [$core yMax]]] {
  if {abs($want - $have) > 0.001} {
    fault "core $name is $have, the settings give $want"
  }
}
set band_area 0.0
if {[llength [dict get [layout_areas $block] blocks]] > 0} {
  set band_area [band_cell_area $::env(BLOCK_VIEWS)/4_place_figures.txt]
  if {$band_area == 0.0} {
    fault "the band's cell area is missing from its figures"
  }
}
set figures [core_utilization $block $band_area]
puts [utilization_text $figures]

# a utilization miss that signoff/pending lists is reported as open, and every other rule still holds
set utilization_open 0
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
  set pending [open $::env(PENDING)]
  while {[gets $pending line] >= 0} {
    if {[regexp {^utilization\s} $line]} {
      set utilization_open 1
    }
  }
  close $pending
}
lassign $utilization_range low high
set used [dict get $figures utilization]
if {$utilization_open && ($used < $low || $used > $high)} {
  puts [format "open utilization: %.1f%% is outside %.0f%% to %.0f%%, listed in signoff/pending" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  check_utilization_range $used $utilization_range
}

# keep-outs: no cell within a macro's halo or on the band
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $macro_halo : $band_halo}]
  set margin [expr {round($halo * $dbu) - 1}]
  lappend keepouts $inst [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach {macro keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fault "[$inst getName] [box_text $box] lies in the keep-out of [$macro getName]" keepout
    }
  }
}

# the always-on strips hold the port buffers of always-on ports, the clamps, the isolation enables' buffers and the
# strips' taps, on VDD_AON; nothing else is there
if {[info exists aon_power_net]} {
  set aon_net [$block findNet $aon_power_net]
  set split [expr {round($split_x * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set west [expr {[[$inst getBBox] xMax] <= $split}]
    set supply [[$inst findITerm VDD] getNet]
    set physical [expr {[$master getType] in {CORE_WELLTAP ENDCAP_PRE}}]
    set port_buffer 0
    if {[string match BUF* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
          set port_buffer 1
        }
      }
    }
    set clamp [string match u_clamp_* [$inst getName]]
    set isolation_buffer [expr {[string match BUF* [$master getName]] && [string match iso_*_buffer_* [$inst getName]]}]
    if {$west && !($physical || $port_buffer || $clamp || $isolation_buffer)} {
      set message "[$inst getName] ([$master getName]) is in the strip but is no port buffer, clamp or isolation buffer"
    } elseif {!$west && $clamp} {
      set message "[$inst getName] is a clamp outside the always-on strips"
    } elseif {$west && $supply ne $aon_net} {
      set message "[$inst getName] is in the strip but not on $aon_power_net"
    } elseif {!$west && $supply eq $aon_net} {
      set message "[$inst getName] is on $aon_power_net outside the strip"
    } else {
      continue
    }
    fault $message strip
  }
}

# every cell between a top port and the band is on VDD_AON
if {[info exists aon_power_net]} {
  proc trace_to_port {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return $cells
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [single_output $driver] eq ""} {
        return ""
      }
      lappend cells $driver
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          set net [$other getNet]
        }
      }
    }
    return ""
  }
  proc trace_from_port {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return $cells
      }
      set next ""
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [single_output [$other getInst]] ne ""} {
          set next [$other getInst]
        }
      }
      if {$next eq ""} {
        return ""
      }
      lappend cells $next
      set net [[single_output $next] getNet]
    }
    return ""
  }
  foreach band_inst [$block getInsts] {
    if {![[$band_inst getMaster] isBlock] || [[$band_inst getMaster] getName] eq "fakeregfile_128x64"} {
      continue
    }
    foreach iterm [$band_inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set path [expr {[$iterm isInputSignal] ? [trace_to_port $iterm] : [trace_from_port $iterm]}]
      foreach cell $path {
        if {[[[$cell findITerm VDD] getNet] getName] ne $aon_power_net} {
          fault "[$cell getName] joins [$band_inst getName]/[[$iterm getMTerm] getName] to a port but is not on $aon_power_net" port_path
        }
      }
    }
  }
}

# pins: each group on its edge, its layer and its stretch
set die [$block getDieArea]
set planned [dict create]
foreach row $pin_plan {
  lassign $row edge layer_name span
  lassign $span low high
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern [lrange $row 3 end] {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [dict exists $planned $name]} {
      continue
    }
    dict set planned $name 1
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fault "pin $name is not placed"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $edge {
        left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $y }
        right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $y }
        top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $x }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $x }
      }
      if {!$on_edge} {
        fault "pin $name [box_text $box] is not on the $edge edge"
      } elseif {$along < $low - 0.05 || $along > $high + 0.05} {
        fault [format "pin %s at %.3f lies outside %.3f to %.3f of the %s edge" $name $along $low $high $edge]
      }
      if {$layer ne $layer_name} {
        fault "pin $name is on $layer, the plan gives $layer_name"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
    fault "pin [$bterm getName] is in no group of the pin plan"
  }
}

# register files: rows flush with the core edges, mirrored pairs whose pins face a shared channel, in slot order
if {[info exists macro_rows]} {
  set macro_width [microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
  set m4_offset 0.012
  set m4_pitch 0.048
  set m5_offset 0.012
  set m5_pitch 0.048
  foreach {row slots} $macro_rows {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
      }
      set box [$inst getBBox]
      set flush [expr {$row eq "north" ? abs([microns [$box yMax]] - $ury) < 0.001 : abs([microns [$box yMin]] - $lly) < 0.001}]
      if {$flush} {
        lappend found [list [microns [$box xMin]] $inst]
      }
    }
    set found [lsort -real -index 0 $found]
    if {[llength $found] != [llength $slots]} {
      fault "the $row row holds [llength $found] register files flush with the core edge, the plan [llength $slots]"
      continue
    }
    set index 0
    foreach {port direction} $slots {
      foreach side {west east} orientation {MY R0} {
        lassign [lindex $found $index] x inst
        set name [$inst getName]
        if {[macro_owner $name] ne "$port $direction"} {
          fault "$name stands in the $row row where the plan puts port $port $direction"
        }
        if {[$inst getOrient] ne $orientation} {
          fault "$name is turned [$inst getOrient], the $side macro of a pair is $orientation"
        }
        set origin_y [microns [lindex [$inst getOrigin] 1]]
        set pin_offset [expr {fmod($origin_y + 0.060 - $m4_offset, $m4_pitch)}]
        if {$pin_offset > 0.001 && $pin_offset < $m4_pitch - 0.001} {
          fault "$name has its pins off the M4 tracks"
        }
        set column [expr {[microns [[$inst getBBox] xMin]] + ($orientation eq "MY" ? 8.348 : 0.012)}]
        set column_phase [expr {fmod($column - $m5_offset, $m5_pitch)}]
        if {abs($column_phase - $m5_pitch / 2) > 0.006} {
          fault [format "%s has its pin column %.3f um past an M5 track, not midway" $name $column_phase]
        }
        incr index
      }
      lassign [lindex $found [expr {$index - 2}]] west_x
      lassign [lindex $found [expr {$index - 1}]] east_x
      set channel [expr {$east_x - $west_x - $macro_width}]
      if {abs($channel - $macro_channel) > 0.22} {
        fault [format "the channel of the pair at %.3f is %.3f um, the plan %.3f" $west_x $channel $macro_channel]
      }
    }
  }
}

# scan chains: walked from each scan input through buffers and inverters, one clock and one supply each,
# no synchronizer first stage last
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set out [single_output $inst]
      if {$out ne ""} {
        if {[$out getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$out getNet]]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set visited [dict create]
foreach group $scan_chains {
  set clock [dict get $group clock]
  set clocked [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  for {set k 0} {$k < [dict get $group count]} {incr k} {
    set index [expr {[dict get $group first] + $k}]
    set in_name "[dict get $group in]\[$index\]"
    set out_pattern [dict get $group out]
    set out_name [expr {[string match *%d* $out_pattern] ? [format $out_pattern $index] : "$out_pattern\[$index\]"}]
    set head [$block findBTerm $in_name]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
      fault "scan input $in_name is missing or drives nothing"
      continue
    }
    set net [$head getNet]
    set length 0
    set supplies [dict create]
    set last ""
    set ended 0
    while {$length <= 100000} {
      set next ""
      foreach load [next_loads $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq $out_name} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        } elseif {"[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]" eq $out_name} {
          set ended 1
        }
      }
      if {$next eq ""} {
        break
      }
      set name [$next getName]
      if {[dict exists $visited $name]} {
        fault "chain $in_name runs into $name a second time"
        break
      }
      dict set visited $name 1
      if {![dict exists $clocked $name]} {
        fault "chain $in_name holds $name, which $clock does not clock" "clock $in_name"
      }
      set supply [[$next findITerm VDD] getNet]
      if {$supply eq "NULL"} {
        fault "$name has no supply" supply
      } else {
        dict set supplies [$supply getName] 1
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    puts "chain $in_name: $length flops, supply [dict keys $supplies]"
    if {!$ended} {
      fault "chain $in_name does not reach $out_name"
    }
    if {$length > $scan_max_length} {
      fault "chain $in_name holds $length flops, over $scan_max_length"
    }
    if {[dict size $supplies] > 1} {
      fault "chain $in_name spans the supplies [dict keys $supplies]"
    }
    if {$last ne "" && [regexp {[./]stage1(\$|$)} [$last getName]]} {
      fault "chain $in_name ends on the synchronizer stage [$last getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    fault "scan flop [$inst getName] is in no chain" unchained
  }
}

# routing layers: the settings and every signal pin and wire stay at or below the top signal layer
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  fault "signals may use $top_signal, above M7"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_signal"
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  fault "the layout lets signals route above $top_signal"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3}} {
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif {$opcode == 7} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } else {
      continue
    }
    if {$level > $top_level} {
      fault "net [$net getName] is wired above $top_signal" wiring
      break
    }
  }
}

finish_check floorplan
