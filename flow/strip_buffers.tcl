# every pin on the west edge, or on the north edge over the band, has its buffer in the strip beside it, on
# VDD_AON and kept from repair; an always-on buffer that drives the switched lanes needs no clamp. Where a port's
# net reaches the band, that net is kept from repair too, so that no switched cell ever drives or loads the band's
# pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [$block findInst u_aon]
set aon_group [$block findGroup AON]

proc on_band {net} {
  global band
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $band} {
      return 1
    }
  }
  return 0
}

proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc on_strip_edge {bterm} {
  global block split_x dbu
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    return 1
  }
  return [expr {[$box yMax] == [$die yMax] && [$box xMax] < $split_x * $dbu}]
}

set strip_buffers {}
foreach bterm [$block getBTerms] {
  set outer [$bterm getNet]
  if {$outer eq "NULL" || [$outer getSigType] in {POWER GROUND}} {
    continue
  }
  set is_clock [expr {[$outer getSigType] eq "CLOCK" || [llength [get_clocks -quiet [$bterm getName]]] > 0}]
  if {$is_clock && ![on_band $outer]} {
    continue
  }
  set buffer [port_buffer $outer]
  if {$buffer eq "" && ([on_band $outer] || [on_strip_edge $bterm])} {
    # inputs held by case analysis (test_mode, scan_en) and the band's clock get no buffer from buffer_ports
    set name [$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::db_to_sta_net $outer] -buffer_name ${name}_port_buffer \
      -net_name ${name}_buffered
    set buffer [port_buffer $outer]
  }
  if {$buffer eq ""} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [[$buffer findITerm Y] getNet]
  } else {
    set inner [[$buffer findITerm A] getNet]
  }
  set kept [list $outer]
  if {[on_band $inner]} {
    lappend kept $inner

    # switched loads of a shared input (test_mode, scan_en) get a buffer of their own on the switched side
    set switched {}
    foreach iterm [$inner getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ne $band && $inst ne $buffer} {
        lappend switched [sta::db_to_sta_pin $iterm]
      }
    }
    if {[llength $switched] > 0} {
      set name [$bterm getName]
      regsub -all {[^A-Za-z0-9_]} $name _ name
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $switched -buffer_name ${name}_sw_buffer \
        -net_name ${name}_sw
    }
  } elseif {![on_strip_edge $bterm]} {
    continue
  }

  $aon_group addInst $buffer
  lappend strip_buffers $buffer $bterm $kept
}

# beside the pin: west pins in the west strip, north pins in the strip over the band
foreach {buffer bterm nets} $strip_buffers {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {$pin_y > $north_strip_lly && $pin_x > $strip_urx} {
    set x $pin_x
    set y [expr {($north_strip_lly + $core_ury) / 2}]
  } else {
    set x [expr {($core_llx + $strip_urx) / 2}]
    set y [expr {min(max($pin_y, $core_lly + 0.3), $core_ury - 0.3)}]
  }
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}
set aon_net [$block findNet $aon_power_net]
foreach {buffer bterm nets} $strip_buffers {
  [$buffer findITerm VDD] connect $aon_net
  foreach net $nets {
    set_dont_touch [sta::db_to_sta_net $net]
  }
  set_dont_touch [sta::db_inst_to_sta $buffer]
}
puts "strip: [expr {[llength $strip_buffers] / 3}] port buffers on VDD_AON"
