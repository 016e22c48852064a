# holds the layout of one level to the power intent; exits 1 on any fault
source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]

# power intent: every command is read by the rule of its name, and anything else stops the check
set upf_rules {
  upf_version {}
  set_design_top {}
  create_supply_port {-direction value}
  create_supply_net {}
  connect_supply_net {-ports value}
  create_supply_set {-function repeat}
  create_power_domain {-elements value -include_scope flag -supply repeat}
  add_port_state {-state repeat}
  create_pst {-supplies value}
  add_pst_state {-pst value -state value}
  set_isolation {-domain value -elements value -applies_to value -source value -sink value -location value
    -isolation_supply value -clamp_value value -isolation_signal value -isolation_sense value -instance value}
  set_level_shifter {-domain value -elements value -applies_to value -location value -no_shift flag}
  set_repeater {-domain value -elements value -applies_to value -repeater_supply value}
}
set upf [dict create]

proc upf_command {command line args} {
  global upf upf_rules
  set rule [dict get $upf_rules $command]
  if {[llength $args] == 0 || [string match -* [lindex $args 0]]} {
    error "$command needs a name first"
  }
  set options [dict create name [lindex $args 0] line $line]
  for {set i 1} {$i < [llength $args]} {incr i} {
    set option [lindex $args $i]
    if {![dict exists $rule $option]} {
      error "$command does not take $option"
    }
    set kind [dict get $rule $option]
    if {$kind eq "flag"} {
      dict set options $option 1
      continue
    }
    if {[incr i] >= [llength $args]} {
      error "$command $option has no value"
    }
    if {$kind eq "repeat"} {
      dict lappend options $option [lindex $args $i]
    } else {
      dict set options $option [lindex $args $i]
    }
  }
  dict lappend upf $command $options
}

set upf_file $::env(UPF)
set stream [open $upf_file]
set text [read $stream]
close $stream
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
set command ""
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if {$command eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set start $line_number
  }
  append command $line \n
  if {[info complete $command] && ![regexp {\\$} $line]} {
    foreach name [dict keys $upf_rules] {
      interp alias $reader $name {} upf_command $name $start
    }
    if {[catch {$reader eval $command} message]} {
      fault "$upf_file line $start: $message"
    }
    set command ""
  }
}
if {$command ne ""} {
  fault "$upf_file line $start: the command does not end"
}
interp delete $reader

proc upf_items {command} {
  global upf
  return [expr {[dict exists $upf $command] ? [dict get $upf $command] : {}}]
}

proc upf_find {command name} {
  foreach item [upf_items $command] {
    if {[dict get $item name] eq $name} {
      return $item
    }
  }
  return ""
}

proc upf_value {item option {default ""}} {
  return [expr {[dict exists $item $option] ? [dict get $item $option] : $default}]
}

# supplies and the states of their ports
set supply_nets {}
foreach item [upf_items create_supply_net] {
  lappend supply_nets [dict get $item name]
}
set port_net [dict create]
foreach item [upf_items connect_supply_net] {
  set net [dict get $item name]
  if {$net ni $supply_nets} {
    fault "connect_supply_net names $net, which is no supply net"
  }
  foreach port [upf_value $item -ports] {
    if {[upf_find create_supply_port $port] eq ""} {
      fault "$net is connected to $port, which is no supply port"
    }
    dict set port_net $port $net
  }
}
set set_nets [dict create]
foreach item [upf_items create_supply_set] {
  foreach function [upf_value $item -function] {
    lassign $function role net
    if {$role ni {power ground} || $net ni $supply_nets} {
      fault "supply set [dict get $item name] has the function {$function}"
    }
    dict set set_nets [dict get $item name] $role $net
  }
}
set power_nets [lsort -unique [lmap {name functions} $set_nets {dict get $functions power}]]
proc set_net {supply_set role} {
  global set_nets
  if {![dict exists $set_nets $supply_set $role]} {
    fault "$supply_set is no supply set with a $role net"
    return ""
  }
  return [dict get $set_nets $supply_set $role]
}

set port_states [dict create]
foreach item [upf_items add_port_state] {
  foreach state [upf_value $item -state] {
    dict set port_states [dict get $item name] [lindex $state 0] [lrange $state 1 end]
  }
}
set switched {}
set always_on {}
foreach pst [upf_items create_pst] {
  set supplies [upf_value $pst -supplies]
  set off [dict create]
  foreach item [upf_items add_pst_state] {
    if {[upf_value $item -pst] ne [dict get $pst name]} {
      continue
    }
    set states [upf_value $item -state]
    if {[llength $states] != [llength $supplies]} {
      fault "power state [dict get $item name] gives [llength $states] states for [llength $supplies] supplies"
      continue
    }
    foreach supply $supplies state $states {
      if {![dict exists $port_states $supply $state]} {
        fault "power state [dict get $item name] puts $supply in $state, which is no state of its port"
      } elseif {[dict get $port_states $supply $state] eq "off"} {
        dict set off $supply 1
      }
    }
  }
  foreach supply $supplies {
    set net [expr {[dict exists $port_net $supply] ? [dict get $port_net $supply] : $supply}]
    if {$net ni $power_nets} {
      continue
    }
    if {[dict exists $off $supply]} {
      lappend switched $net
    } else {
      lappend always_on $net
    }
  }
}
if {[llength $switched] == 0} {
  fault "no power state turns a supply off"
}

# domains, the level's own among them
set scope [expr {[info exists ::env(UPF_SCOPE)] ? $::env(UPF_SCOPE) : ""}]
set prefix [expr {$scope eq "" ? "" : "$scope/"}]
set default_domain ""
set element_domain [dict create]
set domain_supply [dict create]
foreach item [upf_items create_power_domain] {
  set domain [dict get $item name]
  set primary ""
  foreach supply [upf_value $item -supply] {
    if {[lindex $supply 0] eq "primary"} {
      set primary [lindex $supply 1]
    }
  }
  dict set domain_supply $domain [list [set_net $primary power] [set_net $primary ground]]
  if {[upf_value $item -include_scope 0]} {
    if {$default_domain ne ""} {
      fault "both $default_domain and $domain take the scope"
    }
    set default_domain $domain
  }
  foreach element [upf_value $item -elements] {
    dict set element_domain $element $domain
  }
}
if {$scope ne ""} {
  if {![dict exists $element_domain $scope]} {
    fault "the power intent puts $scope in no domain"
  } else {
    set default_domain [dict get $element_domain $scope]
  }
  set element_domain [dict create]
}
if {$default_domain eq ""} {
  fault "no domain holds the level"
}

# isolation: each clamped port with its strategy and clamp instance, relative to the level
set clamped [dict create]
foreach item [upf_items set_isolation] {
  set strategy [dict get $item name]
  if {[upf_value $item -clamp_value] ni {0 1} || [upf_value $item -isolation_sense high] ni {high low}
      || [upf_value $item -isolation_signal] eq "" || [upf_value $item -applies_to] ni {inputs both}} {
    fault "isolation $strategy needs inputs, a clamp value of 0 or 1, an isolation signal and its sense"
    continue
  }
  set pairs [dict create]
  foreach pair [upf_value $item -instance] {
    dict set pairs [lindex $pair 1] [lindex $pair 0]
  }
  foreach element [upf_value $item -elements] {
    if {![dict exists $pairs $element]} {
      fault "isolation $strategy names no clamp instance for $element"
      continue
    }
    if {$prefix ne "" && ![string match $prefix* $element]} {
      continue
    }
    set port [string range $element [string length $prefix] end]
    dict set clamped $port [dict create strategy $strategy value [dict get $item -clamp_value] \
      instance [string range [dict get $pairs $element] [string length $prefix] end] \
      signal [string range [dict get $item -isolation_signal] [string length $prefix] end] \
      sense [upf_value $item -isolation_sense high] domain [dict get $item -domain]]
  }
}
set repeated [dict create]
foreach item [upf_items set_repeater] {
  foreach element [upf_value $item -elements] {
    dict set repeated $element [list [upf_value $item -applies_to both] [set_net [upf_value $item -repeater_supply] power]]
  }
}
if {$default_domain eq "" || [llength $switched] == 0} {
  finish_check upf
}
puts "power intent: [llength $supply_nets] supply nets, switched [join $switched {, }], always on [join $always_on {, }]"

read_layout $::env(CHECK_LAYOUT)
set block [ord::get_db_block]
foreach item [upf_items set_design_top] {
  if {$scope eq "" && [dict get $item name] ne [$block getName]} {
    fault "the power intent is written for [dict get $item name], the layout holds [$block getName]"
  }
}

# a port of the power intent names a pin, or every bit of a bus
proc port_of {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# supply nets and ports, and one ground
lassign [dict get $domain_supply $default_domain] level_power level_ground
foreach name [expr {$scope eq "" ? $supply_nets : [list $level_power $level_ground]}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fault "supply net $name is not in the layout"
  } elseif {[$block findBTerm $name] eq "NULL"} {
    fault "supply net $name has no pin"
  }
}
set grounds {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} {
    lappend grounds [$net getName]
  }
}
if {$grounds ne [list $level_ground]} {
  fault "the layout's ground nets are {$grounds}, the power intent gives $level_ground alone"
}

# repeaters: port buffers of the ports named by a repeater strategy
set repeater_supply [dict create]
foreach bterm [$block getBTerms] {
  set element [port_of [$bterm getName]]
  if {$scope ne "" || ![dict exists $repeated $element] || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [dict get $repeated $element] applies_to supply
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "inputs" : "outputs"}]
  if {$applies_to ni [list both $direction]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set repeater_supply [[$iterm getInst] getName] $supply
    }
  }
}

proc in_strip {inst} {
  global strip_boxes
  set box [$inst getBBox]
  foreach area $strip_boxes {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

# physical cells in the region that holds the repeaters take the repeaters' supply
set strip_boxes {}
set strip_supply ""
foreach region [$block getRegions] {
  set strip_boxes [$region getBoundaries]
  dict for {name supply} $repeater_supply {
    if {[in_strip [$block findInst $name]]} {
      set strip_supply $supply
    }
  }
  if {$strip_supply ne ""} {
    break
  }
  set strip_boxes {}
}

dict for {element domain} $element_domain {
  if {[$block findInst $element] eq "NULL"} {
    fault "the power intent puts $element in $domain, and the layout has no such instance"
  }
}

proc domain_of {inst} {
  global default_domain element_domain
  set name [$inst getName]
  set domain $default_domain
  foreach element [dict keys $element_domain] {
    if {$name eq $element || [string match $element/* $name] || [string match $element.* $name]} {
      set domain [dict get $element_domain $element]
    }
  }
  return $domain
}

# every cell's supply pins on the nets of its domain; a tie cell belongs to the domain of the pins it ties
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set domain [domain_of $inst]
  set kind cells
  set owner "its domain $domain"
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    set tied {}
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst} {
            lappend tied [domain_of [$load getInst]]
          }
        }
      }
    }
    if {[llength [lsort -unique $tied]] == 1} {
      set domain [lindex $tied 0]
      set owner "the domain it ties, $domain,"
    }
  }
  lassign [dict get $domain_supply $domain] power ground
  if {[$inst isBlock]} {
    set kind blocks
  } elseif {[dict exists $repeater_supply $name]} {
    set power [dict get $repeater_supply $name]
    set kind repeaters
    set owner "its repeater strategy"
  } elseif {[llength [signal_iterms $inst]] == 0 && $strip_supply ne "" && [in_strip $inst]} {
    set power $strip_supply
    set kind "strip cells"
    set owner "the strip"
  }
  set supplied 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set want [expr {$type eq "POWER" ? $power : $ground}]
    set net [$iterm getNet]
    set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$have ne $want} {
      fault "$name/[[$iterm getMTerm] getName] is on $have, $owner gives $want" supply
    }
    incr supplied
  }
  if {$supplied == 0} {
    fault "$name has no supply pin" supply
  }
  dict incr counts "$power $kind"
}
foreach key [lsort [dict keys $counts]] {
  puts "supply [lindex $key 0]: [dict get $counts $key] [lrange $key 1 end]"
}

proc power_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# crossings: a switched driver and an always-on load meet on a clamped pin of a block
set crossings 0
set unclamped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [power_of $driver] ni $switched} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [power_of $load] ni $always_on} {
      continue
    }
    set pin "[$load getName]/[[$iterm getMTerm] getName]"
    incr crossings
    if {![$load isBlock] || ![dict exists $clamped [port_of $pin]]} {
      fault "[$driver getName] on [power_of $driver] drives $pin on [power_of $load] with no clamp between" crossing
      incr unclamped
    }
  }
}
if {$scope eq ""} {
  puts "crossings from [join $switched {, }] into [join $always_on {, }]: $crossings pins, [expr {$crossings - $unclamped}] of them clamped"
}

# clamps: each clamped pin of the level drives only cells of its clamp instance, of the clamp's function, and each
# clamp's enable comes from the isolation signal through buffers and inverters
proc enable_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    foreach iterm [signal_iterms $driver] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list $net $inversions]
    }
    set net $input
  }
}

# loads of a clamped pin, followed through buffers, each of which meets the pin on the always-on side unclamped
proc clamp_loads {pin net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    fault "$pin meets [$cell getName] ([[$cell getMaster] getName]) before its clamp" buffer
    foreach output [signal_iterms $cell] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[clamp_loads $pin [$output getNet]]
      }
    }
  }
  return $loads
}

if {$scope ne "" && [dict size $clamped] == 0} {
  fault "the power intent clamps no pin of $scope"
}
if {$scope ne ""} {
  set clamp_cells 0
  set unloaded 0
  set pins 0
  set roots [dict create]
  foreach bterm [$block getBTerms] {
    set port [port_of [$bterm getName]]
    if {![dict exists $clamped $port]} {
      continue
    }
    dict set clamped $port seen 1
    incr pins
    set clamp [dict get $clamped $port]
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [clamp_loads [$bterm getName] $net]}]
    if {[llength $loads] == 0} {
      incr unloaded
      continue
    }
    foreach iterm $loads {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set function [expr {[dict get $clamp value] ? "OR" : "AND"}]
      if {![string match [dict get $clamp instance]/* [$cell getName]] || ![string match $function* $master]} {
        fault "[$bterm getName] reaches [$cell getName] ($master) before its clamp in [dict get $clamp instance]" clamp
        continue
      }
      incr clamp_cells
      foreach other [signal_iterms $cell] {
        if {$other eq $iterm || ![$other isInputSignal]} {
          continue
        }
        lassign [enable_root [$other getNet]] root inversions
        set odd [expr {($function eq "AND") != ([dict get $clamp sense] eq "low")}]
        if {$inversions % 2 != $odd} {
          fault "[$cell getName] takes its enable with the wrong sense from [$root getName]" sense
        }
        dict incr roots "[dict get $clamp signal] [$root getName]"
      }
    }
  }
  dict for {port clamp} $clamped {
    if {![dict exists $clamp seen]} {
      fault "the power intent clamps $port, which is no pin of the level"
    }
  }
  puts "clamped pins: $pins, $clamp_cells clamp cells, $unloaded pins that drive nothing"
  dict for {key count} $roots {
    lassign $key signal root
    set named [$block findNet $signal]
    if {$named ne "NULL" && $named ne [$block findNet $root]} {
      fault "$count clamps take their enable from $root, not from the isolation signal $prefix$signal"
    } elseif {$named eq "NULL"} {
      puts "isolation signal $prefix$signal: $root, the one source of $count clamp enables (synthesis renames the net)"
    } else {
      puts "isolation signal $prefix$signal: drives $count clamp enables"
    }
  }
  if {[llength [lsort -unique [lmap key [dict keys $roots] {lindex $key 1}]]] > 1} {
    fault "the clamps take their enables from [dict size $roots] nets"
  }
  foreach key [dict keys $roots] {
    set root [$block findNet [lindex $key 1]]
    set source ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getMaster]
      }
    }
    if {$source eq "" || [string match TIE* [$source getName]]} {
      fault "the clamp enable [lindex $key 1] is driven by no logic of the level"
    }
  }
}

finish_check upf
