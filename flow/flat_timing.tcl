source [file join $::env(FLOW_DIR) flat_load.tcl]
set mode $::env(MODE)
set key [string tolower $corner]

# worst paths of each group for the record
set paths [open $::env(FLAT_PATHS) w]
foreach side {max min} {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2]
  puts $paths $text
}
close $paths

# slack of setup and hold in ps; an endpoint counts as failing below zero
set result [open $::env(FLAT_RESULT) w]
foreach kind {setup hold} side {max min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    error "flat_timing.tcl: no $kind slack in mode $mode at $corner"
  }
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set failing [get_full_name [get_property $end endpoint]] 1
  }
  puts $result [format "row %s %s %s %.1f %.1f %d" $mode $corner $kind $worst $total [dict size $failing]]
  puts $result "item flat_${kind}_$key [expr {$worst < 0 ? "fail" : "pass"}]"
}
close $result
puts "flat_timing.tcl: mode $mode at $corner written to $::env(FLAT_RESULT)"
