# tclsh flow/extra_verdict.tcl PENDING PREFIX SUMMARY COLUMNS RESULT..
#
# Joins the sessions' results of one check into SUMMARY and judges its items. A failed item passes as open when a
# row of PENDING names it (the key may hold *), and a row of this check under which nothing fails is an error, as
# sign-off treats its own rows.

lassign $argv pending prefix summary columns
set results [lrange $argv 4 end]
if {![llength $results]} {
  error "extra_verdict.tcl: no results given"
}

# open rows of the project's own checks have keys without a colon
set open {}
set stream [open $pending]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
    error "extra_verdict.tcl: cannot read the line '$line' of $pending"
  }
  if {[string first : $name] < 0 && [string match $prefix* $name]} {
    dict set open $name $reason
  }
}
close $stream

set rows {}
set items {}
foreach file $results {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
      row { lappend rows [lrange $line 1 end] }
      item {
        lassign $line - name verdict
        if {$verdict ni {pass fail}} {
          error "extra_verdict.tcl: cannot read the line '$line' of $file"
        }
        if {![dict exists $items $name] || $verdict eq "fail"} {
          dict set items $name $verdict
        }
      }
      default { error "extra_verdict.tcl: cannot read the line '$line' of $file" }
    }
  }
  close $stream
}
if {![dict size $items]} {
  error "extra_verdict.tcl: the results hold no item"
}

# the table, each column as wide as its widest entry
set table [linsert $rows 0 $columns]
set widths {}
foreach row $table {
  for {set i 0} {$i < [llength $row]} {incr i} {
    set width [string length [lindex $row $i]]
    if {$i >= [llength $widths]} {
      lappend widths $width
    } elseif {$width > [lindex $widths $i]} {
      lset widths $i $width
    }
  }
}
set lines {}
foreach row $table {
  set cells {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    lappend cells [format %-*s [lindex $widths $i] [lindex $row $i]]
  }
  lappend lines [string trimright [join $cells "  "]]
}

set failed 0
lappend lines ""
dict for {name verdict} $items {
  set reason ""
  dict for {key text} $open {
    if {[string match $key $name]} {
      set reason $text
      break
    }
  }
  if {$verdict eq "pass"} {
    lappend lines "$name passed"
  } elseif {$reason ne ""} {
    lappend lines "$name OPEN: $reason"
  } else {
    lappend lines "$name FAILED"
    incr failed
  }
}
dict for {key text} $open {
  set covered 0
  dict for {name verdict} $items {
    if {$verdict eq "fail" && [string match $key $name]} {
      incr covered
    }
  }
  if {!$covered} {
    lappend lines "$key is listed as open in $pending, but nothing under it fails"
    incr failed
  }
}

file mkdir [file dirname $summary]
set stream [open $summary w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
