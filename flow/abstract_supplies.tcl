set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set supply_nets [list $aon_power_net $power_net $ground_net]
set pin_layers {M9 M8}

# The bump grid is placed from the band and core of the saved layout, not from the outline in the checkout, so that
# the pins follow the database; bumps.tcl then lists the same feed points as the grid stage did.
set band [[$block findInst u_aon] getBBox]
set core [$block getCoreArea]
set block_llx [expr {double([$band xMin]) / $dbu}]
set block_urx [expr {double([$band xMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]

# bumps and feed points, written aside and held to the grid stage's list
set flow_results $results
set results [file join $flow_results abstract]
file mkdir $results
source [file join $::env(FLOW_DIR) bumps.tcl]
set results $flow_results
set stage_sources [file join $results power_sources.toml]
if {![file exists $stage_sources]} {
  error "abstract: $stage_sources is missing, so the bumps cannot be held to the grid stage's"
}
set stream [open $stage_sources]
set expected [read $stream]
close $stream
set stream [open [file join $results abstract power_sources.toml]]
set found [read $stream]
close $stream
if {$found ne $expected} {
  error "abstract: the bumps of the saved layout differ from $stage_sources"
}

# pin shapes: every strap of the bump's net whose centre line lies under the pad, cut to the pad's length
proc strap_pieces {net_name layer_name x y} {
  global block dbu half
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
  lassign $pad pad_llx pad_lly pad_urx pad_ury
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set llx [$box xMin]
      set lly [$box yMin]
      set urx [$box xMax]
      set ury [$box yMax]
      if {$urx - $llx < $ury - $lly} {
        set centre [expr {($llx + $urx) / 2}]
        set lly [expr {max($lly, $pad_lly)}]
        set ury [expr {min($ury, $pad_ury)}]
        set under [expr {$centre >= $pad_llx && $centre <= $pad_urx}]
      } else {
        set centre [expr {($lly + $ury) / 2}]
        set llx [expr {max($llx, $pad_llx)}]
        set urx [expr {min($urx, $pad_urx)}]
        set under [expr {$centre >= $pad_lly && $centre <= $pad_ury}]
      }
      if {$under && $llx < $urx && $lly < $ury} {
        lappend pieces [list $llx $lly $urx $ury]
      }
    }
  }
  return $pieces
}

set ports [dict create]
set pin_shapes [dict create]
foreach bump $bumps {
  lassign $bump net_name x y
  set port {}
  foreach layer_name $pin_layers {
    set pieces [strap_pieces $net_name $layer_name $x $y]
    if {[llength $pieces] == 0} {
      error "abstract: bump $net_name at ($x, $y) has no $layer_name strap of its net under it"
    }
    lappend port $layer_name $pieces
    dict lappend pin_shapes $layer_name {*}$pieces
  }
  dict lappend ports $net_name $port
}

# the die less the pin shapes, as rectangles: free spans of each strip between pin edges, joined across strips
proc free_rectangles {area shapes} {
  lassign $area area_llx area_lly area_urx area_ury
  set edges [list $area_llx $area_urx]
  foreach shape $shapes {
    lappend edges [lindex $shape 0] [lindex $shape 2]
  }
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set open [dict create]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach shape $shapes {
      lassign $shape llx lly urx ury
      if {$llx <= $left && $urx >= $right} {
        lappend spans [list $lly $ury]
      }
    }
    set free {}
    set bottom $area_lly
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend free "$bottom $low"
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $area_ury} {
      lappend free "$bottom $area_ury"
    }
    set still_open [dict create]
    foreach span $free {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $left}]
      dict set still_open $span $start
    }
    dict for {span start} $open {
      if {![dict exists $still_open $span]} {
        lappend rectangles [list $start {*}[lindex $span 0] $left {*}[lindex $span 1]]
      }
    }
    set open $still_open
  }
  dict for {span start} $open {
    lappend rectangles [list $start [lindex $span 0] $area_urx [lindex $span 1]]
  }
  return $rectangles
}

proc lef_rect {shape} {
  global dbu
  lassign $shape llx lly urx ury
  return [format {RECT %s %s %s %s ;} {*}[lmap value [list $llx $lly $urx $ury] {
    format %.3f [expr {double($value) / $dbu}]
  }]]
}

# supply pins, one port for each bump
set pin_text {}
foreach net_name $supply_nets {
  set use [expr {$net_name eq $ground_net ? "GROUND" : "POWER"}]
  lappend pin_text "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;"
  foreach port [dict get $ports $net_name] {
    lappend pin_text "    PORT"
    foreach {layer_name pieces} $port {
      lappend pin_text "      LAYER $layer_name ;"
      foreach piece $pieces {
        lappend pin_text "        [lef_rect $piece]"
      }
    }
    lappend pin_text "    END"
  }
  lappend pin_text "  END $net_name"
}

# the tool's abstract with its supply pins replaced, and M8 and M9 closed except under the pins
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set stream [open $tool_abstract]
set lines [split [read $stream] \n]
close $stream
set output {}
set section ""
set obstruction_layer ""
set closed {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {$section eq "pin"} {
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin_name} {
      set section ""
    }
    continue
  }
  if {[lindex $words 0] eq "PIN" && [lindex $words 1] in $supply_nets} {
    set section pin
    set pin_name [lindex $words 1]
    continue
  }
  if {[lindex $words 0] eq "OBS" && $section eq ""} {
    lappend output {*}$pin_text
    set section obstruction
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} {
    set obstruction_layer [lindex $words 1]
    if {$obstruction_layer in $pin_layers} {
      lappend output $line
      foreach rectangle [free_rectangles $area [dict get $pin_shapes $obstruction_layer]] {
        lappend output "     [lef_rect $rectangle]"
      }
      lappend closed $obstruction_layer
      continue
    }
  } elseif {$section eq "obstruction" && [lindex $words 0] eq "END"} {
    set section done
  } elseif {$section eq "obstruction" && $obstruction_layer in $pin_layers} {
    continue
  }
  lappend output $line
}
if {[lsort $closed] ne [lsort $pin_layers]} {
  error "abstract: $tool_abstract has no obstruction on [join $pin_layers { and }] to open for the pins"
}
set stream [open $abstract w]
puts -nonewline $stream [join $output \n]
close $stream
foreach net_name $supply_nets {
  puts "abstract: $net_name has [llength [dict get $ports $net_name]] ports on [join $pin_layers { and }]"
}
