# Detailed route with a count of what is left

proc route_and_count {report_file} {
  detailed_route -output_drc $report_file -verbose 1
  set markers 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  puts "route: $markers router violations"
  if {$markers} {
    error "route: $markers router violations, see $report_file"
  }
}
