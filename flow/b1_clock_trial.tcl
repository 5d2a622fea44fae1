# B1 clock repair alone on B0's routed block

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Repair the clock pins between the ends of an incremental global route, as
# the ECO stage does, then route in detail. The placement estimate misses
# the router's detours, so a second pass repairs again on the extracted
# wires of the routed block, and routes again if it changed anything.
source flow/route_count.tcl
remove_fillers
set changed {}
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental
  source flow/b1_clock.tcl
  if {![llength $::b1_clock_changed]} {
    global_route -end_incremental
    puts "trial: pass $pass changed nothing"
    break
  }
  lappend changed {*}$::b1_clock_changed

  # Take the wires off every net of a changed cell
  set unrouted 0
  foreach name $::b1_clock_changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  puts "trial: pass $pass, wires of $unrouted nets removed"
  with_output_to_variable route_log {
    global_route -end_incremental
  }
  puts -nonewline $route_log
  set edges 0
  regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges
  puts "trial: pass $pass, global route over capacity on $edges gcell edges"
  set antennas [check_antennas -report_file $out/antennas.rpt]
  puts "trial: pass $pass, $antennas antenna violations"
  route_and_count $out/drc_$pass.rpt
}
set changed [lsort -unique $changed]
puts "trial: [llength $changed] cells changed in all: [join $changed { }]"

# Fill the rows and route once more
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
route_and_count $out/drc_filled.rpt
set cells_legal 1
source flow/checks.tcl
write_db $out/$design.odb
write_def $out/$design.def

# Time both corners on extracted wires
time_extracted $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "trial: [string trim $setup] ps, [string trim $hold] ps"
with_output_to_variable tns { report_tns -digits 1 }
puts "trial: [string trim $tns]"

# Port registers on the extracted wires
source scripts/clock_report.tcl
source flow/port_check.tcl
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set port_misses [port_register_misses $out/clocks.rpt $periods {slow fast}]
if {[llength $port_misses]} {
  error "trial: port registers too far from the mean clock arrival: [join $port_misses {, }]"
}
puts "trial: port registers of both clocks within their bound of the mean arrival at both corners"
