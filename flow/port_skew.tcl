source [file join $::env(FLOW_DIR) flat_load.tcl]
if {!$tree_built} {
  error "port_skew.tcl: the layout has no clock tree yet"
}
set key [string tolower $corner]

# a register's clock arrival in ps, midway between early and late, as the port budgets count it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

# macros and clock gates are no sinks of the tree
proc is_sink {pin} {
  set cell [get_property $pin instance]
  expr {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

# Registers at the end of clocked paths from the inputs, and in the fan-in of the outputs that have an output delay.
# Exceptions that set a path delay (resets, the power handshake) are no port budget.
set port_pins {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $end endpoint_clock]
  if {[$end is_path_delay] || ![$end is_check] || $clock eq "" || [get_property $end startpoint_clock] eq ""} continue
  set pin [get_property $end endpoint_clock_pin]
  if {[is_sink $pin]} {
    dict set port_pins [get_name $clock] [get_full_name $pin] input
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $end endpoint_clock]
  if {[$end is_path_delay] || ![$end is_output_delay] || $clock eq ""} continue
  foreach pin [get_fanin -to [get_property $end endpoint] -startpoints_only] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock] || ![is_sink $pin]} continue
    if {[get_name $clock] ni [lmap source [get_property $pin clocks] {get_name $source}]} continue
    set side [expr {[dict exists $port_pins [get_name $clock] [get_full_name $pin]] ? "both" : "output"}]
    dict set port_pins [get_name $clock] [get_full_name $pin] $side
  }
}

set result [open $::env(SKEW_RESULT) w]
set detail [open $::env(SKEW_DETAIL) w]
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $port_pins $name]} {
    error "port_skew.tcl: no register of $name is on a port path"
  }

  # mean over every register of the clock
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![is_sink $pin]} continue
    set time [arrival $pin]
    if {$time eq ""} {
      error "port_skew.tcl: [get_full_name $pin] has no arrival of $name"
    }
    dict set arrivals [get_full_name $pin] $time
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

  # the sign-off bound: 5% of the period or 30 ps, whichever is wider
  set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set low Inf
  set high -Inf
  set worst 0.0
  set worst_pin ""
  dict for {pin side} [dict get $port_pins $name] {
    if {![dict exists $arrivals $pin]} {
      error "port_skew.tcl: port register $pin has no arrival of $name"
    }
    set time [dict get $arrivals $pin]
    set offset [expr {$time - $mean}]
    puts $detail [format "%s %s %s %.1f %+.1f %s" $name $corner $side $time $offset $pin]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  set count [dict size [dict get $port_pins $name]]
  puts $result [format "row %s %s %d %d %.1f %.1f %.1f %+.1f %.1f %.1f %s" $name $corner [dict size $arrivals] $count \
    $mean $low $high $worst [expr {$high - $low}] $limit $worst_pin]
  if {abs($worst) > $limit} {
    incr failed
  }
}
puts $result "item port_skew_$key [expr {$failed ? "fail" : "pass"}]"
close $detail
close $result
puts "port_skew.tcl: $corner written to $::env(SKEW_RESULT)"
