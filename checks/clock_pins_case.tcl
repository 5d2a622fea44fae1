# Clock pin check on a pin table given on the command line:
# tclsh checks/clock_pins_case.tcl TABLE LIMIT_PS
source [file join [file dirname [info script]] .. flow b1_clock_check.tcl]
lassign $argv report limit
if {[catch {clock_pin_misses $report $limit} misses]} {
  puts "clock pins: $misses"
  puts "CLOCK PINS FAIL"
  exit 1
}
foreach miss $misses {
  lassign $miss pin kind net typical
  puts [format "clock pins: %s (%s) on %s, %.1f ps at TT" $pin $kind $net $typical]
}
if {![catch {clock_pin_misses $report $limit buffer} buffer_misses]} {
  foreach miss $buffer_misses {
    lassign $miss pin kind net typical
    puts [format "clock pins: buffer input %s on %s, %.1f ps at TT, not judged" $pin $net $typical]
  }
}
if {[llength $misses]} {
  puts "CLOCK PINS FAIL: [llength $misses] register, clock gate and SRAM clock pins over $limit ps at TT"
  exit 1
}
puts "CLOCK PINS PASS"
