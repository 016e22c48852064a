read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_ABSTRACT)
set master [[ord::get_db] findMaster $::env(LEVEL)]
if {$master eq "NULL"} {
  error "abstract check: $::env(CHECK_ABSTRACT) holds no macro $::env(LEVEL)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set supplies {VDD_AON POWER VDD_SW POWER VSS GROUND}
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set pin_layers {M8 M9}
set faults 0
proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

# pins and their layers
set pin_area [dict create]
set signal_layers [dict create]
set signal_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set ports 0
  foreach mpin [$mterm getMPins] {
    incr ports
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {[dict exists $supplies $name]} {
        dict incr pin_area $layer [expr {[$box getDX] * [$box getDY]}]
      } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fault "pin $name has a shape off the die's edge on $layer"
      }
    }
  }
  set layers [lsort $layers]
  if {[dict exists $supplies $name]} {
    puts "supply pin $name [$mterm getSigType] ports $ports layers $layers"
    if {[$mterm getSigType] ne [dict get $supplies $name]} {
      fault "pin $name is [$mterm getSigType], not [dict get $supplies $name]"
    }
    foreach layer $pin_layers {
      if {$layer ni $layers} {
        fault "pin $name has no shape on $layer"
      }
    }
  } else {
    incr signal_count
    foreach layer $layers {
      dict incr signal_layers $layer
    }
    if {[llength $layers] == 0} {
      fault "pin $name has no shape"
    }
  }
}
puts "signal pins $signal_count by layer: $signal_layers"
foreach name [dict keys $supplies] {
  if {[$master findMTerm $name] eq "NULL"} {
    fault "no supply pin $name"
  }
}

# obstructions: the layers below M8 closed over the die, and M8 and M9 closed except under the supply pins
set obstruction_area [dict create]
set whole_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstruction_area $layer [expr {[$box getDX] * [$box getDY]}]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend whole_layers $layer
  }
}
set die_area [expr {$width * $height}]
foreach layer $closed_layers {
  if {$layer ni $whole_layers} {
    fault "$layer is not obstructed over the whole die"
  }
}
foreach layer $pin_layers {
  set obstructed [expr {[dict exists $obstruction_area $layer] ? [dict get $obstruction_area $layer] : 0}]
  set pins [expr {[dict exists $pin_area $layer] ? [dict get $pin_area $layer] : 0}]
  puts [format "%s obstructed %.3f um2, supply pins %.3f um2, die %.3f um2" $layer \
    [expr {double($obstructed) / $dbu / $dbu}] [expr {double($pins) / $dbu / $dbu}] [expr {double($die_area) / $dbu / $dbu}]]
  if {$obstructed + $pins != $die_area} {
    fault "$layer obstructions and supply pins do not tile the die"
  }
}

if {$faults > 0} {
  puts "abstract check: $faults faults"
  exit 1
}
puts "abstract check: pass"
