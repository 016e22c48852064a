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

# isolation: the clamp instances of each strategy, each isolating a port of its own
set clamps [dict create]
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
  set supply [set_net [upf_value $item -isolation_supply] power]
  foreach element [upf_value $item -elements] {
    if {![dict exists $pairs $element]} {
      fault "isolation $strategy names no clamp instance for $element"
      continue
    }
    set instance [dict get $pairs $element]
    if {![string match $instance/* $element]} {
      fault "isolation $strategy isolates $element outside its clamp instance $instance"
      continue
    }
    if {$scope eq "" && (![dict exists $element_domain $instance]
        || [dict get $element_domain $instance] ne [upf_value $item -domain])} {
      fault "the clamp instance $instance of $strategy is not an element of [upf_value $item -domain]"
    }
    dict set clamps $instance [dict create strategy $strategy value [dict get $item -clamp_value] \
      signal [dict get $item -isolation_signal] sense [upf_value $item -isolation_sense high] supply $supply]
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc power_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# back from an enable through buffers and inverters, up to the isolation signal or the first other net: that net,
# the inversions and the cells passed
proc enable_path {net {signal ""}} {
  set inversions 0
  set cells {}
  while {[llength $cells] < 100 && ($signal eq "" || ![drives_signal $net $signal])} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    lappend cells [$driver getName]
    if {$kind eq "INV"} {
      incr inversions
    }
    set input NULL
    foreach iterm [signal_iterms $driver] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return [list $net $inversions $cells]
}

# an isolation signal INSTANCE/PIN is the pin of a block or, in a flat layout, the net of that name
proc drives_signal {net signal} {
  if {[$net getName] eq $signal} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $signal} {
      return 1
    }
  }
  return 0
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

# Clamps of the top: each cell of a clamp instance is one two-input gate of the clamp's function, AND for 0 and OR
# for 1, with the data on A and the enable on B. The enable comes from the strategy's isolation signal through
# buffers and inverters only, which take the isolation supply, the data from a switched driver, and the output goes
# to always-on loads alone.
set clamp_cells [dict create]
set enable_supply [dict create]
set clamp_counts [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set head [lindex [split $name /.] 0]
  dict set heads $head 1
  if {$scope ne "" || ![dict exists $clamps $head]} {
    continue
  }
  set clamp [dict get $clamps $head]
  set strategy [dict get $clamp strategy]
  set function [expr {[dict get $clamp value] ? "OR" : "AND"}]
  set master [[$inst getMaster] getName]
  if {![string match ${function}2* $master]} {
    fault "$name in the clamp instance $head is $master, not a two-input $function" clamp
    continue
  }
  dict set clamp_cells $name $head
  dict incr clamp_counts $strategy

  set enable [[$inst findITerm B] getNet]
  if {$enable eq "NULL"} {
    fault "$name has no enable" enable
  } else {
    lassign [enable_path $enable [dict get $clamp signal]] root inversions buffers
    foreach buffer $buffers {
      dict set enable_supply $buffer [dict get $clamp supply]
    }
    set odd [expr {($function eq "AND") != ([dict get $clamp sense] eq "low")}]
    if {![drives_signal $root [dict get $clamp signal]]} {
      fault "$name takes its enable from [$root getName], not from the isolation signal [dict get $clamp signal]" enable
    } elseif {$inversions % 2 != $odd} {
      fault "$name takes its enable with the wrong sense from [dict get $clamp signal]" sense
    }
  }

  set data [[$inst findITerm A] getNet]
  set driver [expr {$data eq "NULL" ? "" : [net_driver $data]}]
  if {$driver eq ""} {
    fault "$name has no driver on its data pin" data
  } elseif {[power_of $driver] ni $switched} {
    fault "$name takes its data from [$driver getName] on [power_of $driver], not from the switched supply" data
  }

  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [power_of $load] ni $always_on} {
        fault "$name drives [$load getName]/[[$iterm getMTerm] getName] on [power_of $load], past its clamp" output
      }
    }
  }
}
if {$scope eq ""} {
  dict for {instance clamp} $clamps {
    if {![dict exists $heads $instance]} {
      fault "the power intent names the clamp instance $instance, which the layout lacks"
    }
  }
  foreach item [upf_items set_isolation] {
    set strategy [dict get $item name]
    set count [expr {[dict exists $clamp_counts $strategy] ? [dict get $clamp_counts $strategy] : 0}]
    puts "isolation $strategy: $count clamp cells, enabled by [upf_value $item -isolation_signal]"
  }
  puts "isolation enable buffers and inverters: [dict size $enable_supply]"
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

# physical cells in the regions that hold repeaters, clamps or enable buffers take their supply
set placed_always_on [dict merge $repeater_supply $enable_supply]
dict for {name head} $clamp_cells {
  dict set placed_always_on $name [dict get $clamps $head supply]
}
set boxes {}
set strip_supply ""
foreach region [$block getRegions] {
  set strip_boxes [$region getBoundaries]
  set found ""
  dict for {name supply} $placed_always_on {
    if {[in_strip [$block findInst $name]]} {
      set found $supply
      break
    }
  }
  if {$found ne ""} {
    set strip_supply $found
    lappend boxes {*}$strip_boxes
  }
}
set strip_boxes $boxes

dict for {element domain} $element_domain {
  if {[$block findInst $element] eq "NULL" && ![dict exists $heads $element]} {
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
  } elseif {[dict exists $enable_supply $name]} {
    set power [dict get $enable_supply $name]
    set kind "enable buffers"
    set owner "its isolation strategy"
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

# crossings: a switched driver meets an always-on load only at the data pin of a clamp
set crossings 0
set unclamped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [net_driver $net]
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
    if {![dict exists $clamp_cells [$load getName]] || [[$iterm getMTerm] getName] ne "A"} {
      fault "[$driver getName] on [power_of $driver] drives $pin on [power_of $load] with no clamp between" crossing
      incr unclamped
    }
  }
}
if {$scope eq ""} {
  puts "crossings from [join $switched {, }] into [join $always_on {, }]: $crossings pins, [expr {$crossings - $unclamped}] of them clamped"
}

# isolation signals of the level: each an output, driven by the level's own logic
if {$scope ne ""} {
  set own 0
  foreach signal [lsort -unique [lmap {instance clamp} $clamps {dict get $clamp signal}]] {
    if {![string match $prefix* $signal]} {
      continue
    }
    incr own
    set bterm [$block findBTerm [string range $signal [string length $prefix] end]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      fault "the isolation signal $signal is no output of the level"
      continue
    }
    lassign [enable_path [$bterm getNet]] root inversions buffers
    set source [net_driver $root]
    if {$source eq "" || [string match TIE* [[$source getMaster] getName]]} {
      fault "the isolation signal $signal is driven by no logic of the level"
    } else {
      puts "isolation signal $signal: from [$source getName] ([[$source getMaster] getName]), [llength $buffers] buffers and inverters, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    }
  }
  if {$own == 0} {
    fault "the power intent takes no isolation signal from $scope"
  }
}

finish_check upf
