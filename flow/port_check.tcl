# Port registers against the mean clock arrival, from the clock report
#
# The clock report's table (scripts/clock_report.tcl) gives, for each clock
# and corner, the registers, mean, least and latest arrival, spread, port
# registers and the farthest port register from the mean. Each clock's
# bound is the larger of 30 ps and 5% of its period, as in A0's clock tree
# stage. Returns the misses; stops if a row of a clock and corner is missing
# or cannot be read.

proc port_register_misses {report periods corners} {
  set misses {}
  set seen {}
  set table [open $report r]
  set text [read $table]
  close $table
  foreach line [split $text "\n"] {
    if {![dict exists $periods [lindex $line 0]]} {
      continue
    }
    if {[llength $line] != 9} {
      error "port check: cannot read the line '$line' of $report"
    }
    lassign $line clock corner registers mean least latest spread ports farthest
    if {![string is double -strict $farthest] || $corner ni $corners} {
      error "port check: cannot read the line '$line' of $report"
    }
    set limit [expr {max(30.0, 0.05 * [dict get $periods $clock])}]
    if {$farthest > $limit} {
      lappend misses [format "%s at %s %.1f ps (limit %.1f ps)" $clock $corner $farthest $limit]
    }
    dict set seen "$clock $corner" 1
  }
  foreach clock [dict keys $periods] {
    foreach corner $corners {
      if {![dict exists $seen "$clock $corner"]} {
        error "port check: $report has no row for $clock at $corner"
      }
    }
  }
  return $misses
}
