# Clock pin slew against its limit

# The pin table of flow/b1_clock_report.tcl has a header line that starts
# with "Pin", then one line a pin: name, kind, net and its slew at TT, SS and
# FF in ps. Returns the pins of the kinds judged that are over the limit at
# TT, worst first; stops if the table has no pin or a line cannot be read.
# The clock pins of sequential cells are judged: registers, clock gates and
# SRAMs. Buffer inputs inside the tree are listed but not judged.
proc clock_pin_misses {report limit {kinds {register gate sram}}} {
  set table [open $report r]
  set text [read $table]
  close $table
  set rows 0
  set misses {}
  set header 0
  foreach line [split $text "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[lindex $fields 0] eq "Pin"} {
      set header 1
      continue
    }
    if {!$header} {
      continue
    }
    if {[llength $fields] != 6} {
      error "clock pin check: cannot read the line '$line' of $report"
    }
    lassign $fields pin kind net typical slow fast
    foreach value [list $typical $slow $fast] {
      if {![string is double -strict $value]} {
        error "clock pin check: cannot read the line '$line' of $report"
      }
    }
    incr rows
    if {$kind in $kinds && $typical > $limit} {
      lappend misses [list $pin $kind $net $typical]
    }
  }
  if {!$rows} {
    error "clock pin check: $report lists no clock pin"
  }
  return [lsort -real -decreasing -index 3 $misses]
}
