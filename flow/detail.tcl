# Detailed placement and placed timing

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair setup, then legalize. Cones are not rebuilt, because a rebuild
# merged ten allocator registers that sign-off pairs with the RTL by name.
estimate_parasitics -placement
repair_timing -setup -skip_remap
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

# Worst setup endpoints, failing or within a tenth of the period, by the units at both ends
set near [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $near -sort_by_slack]
set worst [dict create]
set failing 0
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    incr failing
  }
  set key {}
  foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
    set levels [lrange [split [get_full_name $point] .] 0 end-1]
    lappend key [expr {[llength $levels] ? [join [lrange $levels 0 1] .] : "ports"}]
  }
  set key [join $key " -> "]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack 0]
  }
  dict set worst $key [list [lindex [dict get $worst $key] 0] [expr {[lindex [dict get $worst $key] 1] + 1}]]
}
set units [open $out/worst_units.txt w]
dict for {key value} $worst {
  puts $units [format "%8.1f ps %6d endpoints  %s" {*}$value $key]
}
close $units
puts "detail: $failing failing setup endpoints, [llength $ends] within [format %.0f $near] ps in [dict size $worst] unit pairs"

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
