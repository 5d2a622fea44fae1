# Detailed placement and placed timing

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair slew, load and fanout, the scan enable tree among them, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

set cells_legal 1
source flow/checks.tcl
source flow/density.tcl

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

# Worst setup endpoints grouped by the units at both ends
set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set worst [dict create]
foreach end $ends {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set key "[join [lrange [split $from .] 0 1] .] -> [join [lrange [split $to .] 0 1] .]"
  regsub -all {\$[^ ]*} $key {} key
  if {![dict exists $worst $key]} {
    dict set worst $key [list [get_property $end slack] 0]
  }
  dict set worst $key [list [lindex [dict get $worst $key] 0] [expr {[lindex [dict get $worst $key] 1] + 1}]]
}
set units [open $out/failing_units.txt w]
dict for {key value} $worst {
  puts $units [format "%8.1f ps %6d endpoints  %s" {*}$value $key]
}
close $units
puts "detail: [llength $ends] failing setup endpoints in [dict size $worst] unit pairs"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
