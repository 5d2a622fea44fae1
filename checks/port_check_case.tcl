# Port register check on a clock report given on the command line:
# tclsh checks/port_check_case.tcl REPORT CLOCK PERIOD_PS [CLOCK PERIOD_PS]...
source [file join [file dirname [info script]] .. flow port_check.tcl]
set report [lindex $argv 0]
set periods [lrange $argv 1 end]
if {[catch {port_register_misses $report $periods {slow fast}} misses]} {
  puts "port check: $misses"
  puts "PORT CHECK FAIL"
  exit 1
}
foreach miss $misses {
  puts "port check: $miss"
}
if {[llength $misses]} {
  puts "PORT CHECK FAIL"
  exit 1
}
puts "PORT CHECK PASS"
