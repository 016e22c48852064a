# The always-on region west of the split holds the port buffers, the clamps and the isolation buffers (group AON, kept
# from repair) and its taps and endcaps, and nothing else. Repair and the clock tree can leave other cells there (tie cells for the band's tied
# inputs, fixed where they were made, or buffers that repair put into the group of their driver): they leave the
# group and move to the switched side at the same height, where they are legalized.
proc clear_strip {} {
  global split_x
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set aon_group [$block findGroup AON]
  set members [dict create]
  foreach inst [$aon_group getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set members [$inst getName] 1
    } else {
      $aon_group removeInst $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE} || [dict exists $members [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $split_x * $dbu} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] removeInst $inst
      }
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {round(($split_x + 1.0) * $dbu)}] $y
      incr moved
    }
  }
  puts "strip: $moved other cells moved out of the strip"
  return $moved
}

# the strip must hold nothing else once legalized
proc check_strip {} {
  global split_x
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set aon_group [$block findGroup AON]
  set members [dict create]
  foreach inst [$aon_group getInsts] {
    dict set members [$inst getName] 1
  }
  set strays 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside [expr {$x < $split_x * $dbu}]
    if {$inside != [dict exists $members [$inst getName]]} {
      puts "strip: [$inst getName] is on the wrong side of the split"
      incr strays
    }
  }
  if {$strays > 0} {
    error "strip: $strays cells on the wrong side of the split"
  }
  foreach inst [$aon_group getInsts] {
    $inst setPlacementStatus FIRM
  }
}

# after every legalization: the strip is cleared, legalized again if that moved cells, and its cells take VDD_AON
proc settle_strip {} {
  global aon_power_net
  if {![info exists aon_power_net]} {
    return
  }
  if {[clear_strip] > 0} {
    detailed_placement
  }
  connect_strip_supply
  check_strip
}
