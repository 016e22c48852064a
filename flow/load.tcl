set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source [file join $::env(FLOW_DIR) $level.tcl]
}

# kit: three threshold flavours and the register file, at one corner (CORNER, the slow one by default) or at each of
# CORNERS in one session
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(BLOCK_VIEWS)]} {
  read_lef $::env(BLOCK_VIEWS)/tl_aon.lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${view_corner}_nldm_*] {
        read_liberty {*}$corner_option $lib
      }
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib

  # hardened always-on band
  if {[info exists ::env(BLOCK_VIEWS)] && [file exists $::env(BLOCK_VIEWS)/tl_aon_$view_corner.lib]} {
    read_liberty {*}$corner_option $::env(BLOCK_VIEWS)/tl_aon_$view_corner.lib
  }
}

source [file join $::env(FLOW_DIR) strip.tcl]
source $::env(PNR_STEPS)

# a register file's port and direction, from its instance name
proc macro_owner {name} {
  if {![regexp {u_port(\d)} $name -> port]} {
    error "register file $name belongs to no port"
  }
  if {[regexp {(^|[./])u_tx[./]} $name]} {
    return "$port tx"
  }
  if {[regexp {(^|[./])u_rx[./]} $name]} {
    return "$port rx"
  }
  error "register file $name is neither in u_tx nor in u_rx"
}

proc load_design {stage} {
  global results level
  if {$stage eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $level
  } else {
    read_db [file join $results $stage.odb]
  }
  if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
    read_sdc $::env(SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the platform gives M8 and M9 no resistance, which stops the grid's analysis; these are the extraction rules'
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

proc save_stage {stage} {
  global results
  write_db [file join $results $stage.odb]
  write_def [file join $results $stage.def]
}

# cells west of the split (taps, endcaps and port buffers of the strip) take VDD_AON and all others VDD_SW, by
# where they stand once legal; a region rule of add_global_connection would leave the strip's cells on the first
# rule's net without a word
proc connect_strip_supply {} {
  global aon_power_net power_net split_x
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set aon_net [$block findNet $aon_power_net]
  set switched_net [$block findNet $power_net]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set supply [$inst findITerm VDD]
    set wanted [expr {[[$inst getBBox] xMax] <= $split_x * $dbu ? $aon_net : $switched_net}]
    if {[$supply getNet] ne $wanted} {
      $supply connect $wanted
      incr moved
    }
  }
  puts "strip supply: $moved cells changed supply"
  return $moved
}
