# scan chains stitched by location, each within one clock and one supply domain;
# SDFH has only QN, so every link inverts and the pattern tool counts the parity
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_of_output {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# a port or a pin of an instance, as "name" or "instance/pin"
proc endpoint {name} {
  global block
  if {[regexp {^([^/]+)/(.+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "scan endpoint $name: no instance $inst_name"
    }
    set term [$inst findITerm $pin]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "scan endpoint $name does not exist"
  }
  return $term
}

proc endpoint_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# what drives an output endpoint now (a tied value) is removed once nothing else reads it
proc remove_dead_drivers {net} {
  global block
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set outputs_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs_used
      }
    }
    if {$outputs_used == 0} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead_drivers $input
      }
    }
  }
}

# synchronizer pairs: a first stage is linked straight into its own second stage, so it never ends a chain
# and its output reaches nothing else
proc sync_partner {inst} {
  set name [$inst getName]
  if {![regexp {^(.*[./])stage1(\$.*)?$} $name -> prefix]} {
    return ""
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  # the second stage's D comes straight from QN, or through the gate of its synchronous reset
  set loads [$net getITerms]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match SDF* [[$gate getMaster] getName]]} {
      foreach gate_pin [$gate getITerms] {
        if {[$gate_pin isOutputSignal] && [$gate_pin getNet] ne "NULL"} {
          lappend loads {*}[[$gate_pin getNet] getITerms]
        }
      }
    }
  }
  # the prefix is compared as text: names of generate blocks hold escaped brackets, which a glob pattern would read
  foreach iterm $loads {
    set other_name [[$iterm getInst] getName]
    set length [string length $prefix]
    if {[[$iterm getMTerm] getName] eq "D" && [string equal -length $length $prefix $other_name] &&
        [string match stage2* [string range $other_name $length end]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# flops of one clock, one scope; a node is one flop, or a synchronizer pair in chain order
proc scan_nodes {clock scope} {
  global block
  set clocked [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]] && [regexp "^$scope" $name]} {
      if {![dict exists $clocked $name]} {
        error "scan flop $name in $scope is not clocked by $clock"
      }
      lappend flops $inst
    }
  }
  set second_stages [dict create]
  set firsts [dict create]
  foreach inst $flops {
    set partner [sync_partner $inst]
    if {$partner ne ""} {
      dict set second_stages [$partner getName] 1
      dict set firsts [$inst getName] $partner
    }
  }
  set nodes {}
  foreach inst $flops {
    if {[dict exists $second_stages [$inst getName]]} {
      continue
    }
    if {[dict exists $firsts [$inst getName]]} {
      set partner [dict get $firsts [$inst getName]]
      lappend nodes [list [location $partner] [list $inst $partner]]
    } else {
      lappend nodes [list [location $inst] [list $inst]]
    }
  }
  return $nodes
}

# slices across the long side of the scope's spread, then a snake of 3 um bands in each slice
proc snake {nodes} {
  global dbu
  set band [expr {3.0 * $dbu}]
  set keyed {}
  foreach node $nodes {
    lassign [lindex $node 0] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $node]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc stitch_group {clock scope count first in_bus out_bus} {
  global scan_max_length
  set nodes [scan_nodes $clock $scope]
  set xs {}
  set ys {}
  foreach node $nodes {
    lassign [lindex $node 0] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set nodes [lsort -real -index [list 0 $axis] $nodes]

  set total 0
  foreach node $nodes {
    incr total [llength [lindex $node 1]]
  }
  set per_chain [expr {double($total) / $count}]
  set slices {}
  set slice {}
  set filled 0
  foreach node $nodes {
    lappend slice $node
    incr filled [llength [lindex $node 1]]
    if {$filled >= [llength $slices] * $per_chain + $per_chain - 0.5 && [llength $slices] < $count - 1} {
      lappend slices $slice
      set slice {}
    }
  }
  lappend slices $slice

  set chain_index $first
  foreach slice $slices {
    set head [endpoint "$in_bus\[$chain_index\]"]
    if {[string match *%d* $out_bus]} {
      set tail [endpoint [format $out_bus $chain_index]]
    } else {
      set tail [endpoint "$out_bus\[$chain_index\]"]
    }
    set flops {}
    foreach node [snake $slice] {
      lappend flops {*}[lindex $node 1]
    }
    # end at the side nearer the chain's output
    lassign [endpoint_location $tail] tail_x tail_y
    lassign [location [lindex $flops 0]] first_x first_y
    lassign [location [lindex $flops end]] last_x last_y
    if {hypot($first_x - $tail_x, $first_y - $tail_y) < hypot($last_x - $tail_x, $last_y - $tail_y)} {
      set reversed {}
      foreach node [lreverse [snake $slice]] {
        lappend reversed {*}[lindex $node 1]
      }
      set flops $reversed
    }
    if {[llength $flops] > $scan_max_length} {
      puts "scan chain $in_bus\[$chain_index\]: [llength $flops] flops, over the limit of $scan_max_length"
    }

    set in_net [$head getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create [ord::get_db_block] [$head getName]]
      $head connect $in_net
    }
    # the chain starts behind the port's buffer
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
      set in_net [net_of_output [[lindex $loads 0] getInst] Y]
    }
    set previous $in_net
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of_output $flop QN]
    }
    # a chain that ends on a port ends on the port's buffer, which keeps its place
    set old [$tail getNet]
    set port_buffer ""
    if {[string match *dbBTerm* $tail] && $old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set port_buffer [$iterm getInst]
        }
      }
    }
    if {$port_buffer ne ""} {
      set buffer_input [$port_buffer findITerm A]
      set old [$buffer_input getNet]
      $buffer_input disconnect
      remove_dead_drivers $old
      $buffer_input connect $previous
    } else {
      # a clamp at the chain's end is kept from repair, which bars rewiring it as well
      set kept_cell ""
      if {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]} {
        set kept_cell [$tail getInst]
        $kept_cell setDoNotTouch 0
      }
      $tail disconnect
      remove_dead_drivers $old
      $tail connect $previous
      if {$kept_cell ne ""} {
        $kept_cell setDoNotTouch 1
      }
      if {[string match *dbBTerm* $tail]} {
        set port_name [regsub -all {[^A-Za-z0-9_]} [$tail getName] _]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::db_to_sta_net $previous] \
          -buffer_name ${port_name}_port_buffer -net_name ${port_name}_chain
      }
    }
    puts "scan chain $clock $in_bus\[$chain_index\]: [llength $flops] flops"
    incr chain_index
  }
}

foreach group $scan_chains {
  stitch_group [dict get $group clock] [dict get $group scope] [dict get $group count] [dict get $group first] \
    [dict get $group in] [dict get $group out]
}

# every scan flop is in a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is in no chain"
  }
}
