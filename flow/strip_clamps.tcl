# Clamps stand in the always-on region: a lane or scan output's clamp in the west strip beside its port buffer, the
# clamp of a signal into the band in the east strip beside the band's pin. They join the region's group, take
# VDD_AON and are kept from repair, as are the nets into and out of them, so that no switched cell is ever put
# between a clamp and its always-on receiver and no always-on cell takes a switched input ahead of a clamp.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [$block findInst u_aon]
set aon_group [$block findGroup AON]
set aon_net [$block findNet $aon_power_net]
set west_x [expr {($core_llx + $strip_urx) / 2}]
set east_x [expr {($east_strip_llx + $east_strip_urx) / 2}]

proc centre_y {box} {
  global dbu
  return [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc keep_in_strip {inst x y} {
  global dbu aon_group aon_net core_lly core_ury
  set y [expr {min(max($y, $core_lly + 0.3), $core_ury - 0.3)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $aon_group addInst $inst
  [$inst findITerm VDD] connect $aon_net
}

set clamps {}
foreach inst [$block getInsts] {
  if {[string match u_clamp_* [$inst getName]]} {
    lappend clamps $inst
  }
}
if {[llength $clamps] == 0} {
  error "strip: no clamp cells in the netlist"
}

# each clamp beside the receiver of its output
set isolation_loads [dict create]
foreach clamp $clamps {
  set output [$clamp findITerm Y]
  set receivers {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend receivers $iterm
    }
  }
  if {[llength $receivers] != 1} {
    error "strip: clamp [$clamp getName] drives [llength $receivers] pins, not one"
  }
  set receiver [lindex $receivers 0]
  if {[$receiver getInst] eq $band} {
    keep_in_strip $clamp $east_x [centre_y [$receiver getBBox]]
  } else {
    keep_in_strip $clamp $west_x [centre_y [[$receiver getInst] getBBox]]
  }
  set_dont_touch [sta::db_to_sta_net [$output getNet]]
  set data [[$clamp findITerm A] getNet]
  set data_driver [$data getFirstOutput]
  if {$data_driver ne "NULL" && ![string match TIE* [[[$data_driver getInst] getMaster] getName]]} {
    set_dont_touch [sta::db_to_sta_net $data]
  }
  set enable [[$clamp findITerm B] getNet]
  dict lappend isolation_loads $enable [$clamp findITerm B]
}

# Each isolation enable reaches its clamps through always-on buffers in the same strip, one for every 24 clamps
# in order of height, since a repair buffer that the flow put on these nets would stand on the switched side.
set isolation_buffers 0
dict for {net loads} $isolation_loads {
  set net_name [$net getName]
  set from_band 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $band} {
      set from_band 1
    }
  }
  if {!$from_band} {
    error "strip: the clamps' enable $net_name does not come from the band"
  }
  set ordered {}
  foreach iterm $loads {
    lappend ordered [list [centre_y [[$iterm getInst] getBBox]] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  lassign [[[lindex $loads 0] getInst] getLocation] first_x
  set x [expr {double($first_x) / $dbu}]
  set groups [expr {int(ceil([llength $ordered] / 24.0))}]
  set per_group [expr {int(ceil(double([llength $ordered]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set pins {}
    set height 0.0
    foreach member $members {
      lappend pins [sta::db_to_sta_pin [lindex $member 1]]
      set height [expr {$height + [lindex $member 0]}]
    }
    set buffer_name ${net_name}_buffer_$group
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
      -buffer_name $buffer_name -net_name ${net_name}_$group]]
    keep_in_strip $buffer [expr {$x + 0.5}] [expr {$height / [llength $members]}]
    set_dont_touch [sta::db_inst_to_sta $buffer]
    set_dont_touch [sta::db_to_sta_net [[$buffer findITerm Y] getNet]]
    incr isolation_buffers
  }
  set_dont_touch [sta::db_to_sta_net $net]
}
foreach clamp $clamps {
  set_dont_touch [sta::db_inst_to_sta $clamp]
}
puts "strip: [llength $clamps] clamps and $isolation_buffers isolation buffers on VDD_AON"
