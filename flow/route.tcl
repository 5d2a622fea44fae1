# Global and detailed routing

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Set layer adjustments
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# Route globally and stop on any overflow
with_output_to_variable route_log {
  global_route -congestion_report_file $out/congestion.rpt -verbose
}
puts -nonewline $route_log
if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges]} {
  error "route: global route overflows on $edges gcell edges, see $out/congestion.rpt"
}
puts "route: global route without overflow"

# Repair limits, setup and hold on the global routes. The scan enable is
# held by case analysis, which leaves its tree with no slew to repair, so it
# is set free for the repair of limits.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check antennas. The kit's LEF states no antenna rules, so a count above
# zero means that the rules have changed and repair must be set up.
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "route: $antennas antenna violations"
if {$antennas} {
  error "route: $antennas antenna violations, see $out/antennas.rpt"
}

# Route in detail and count what is left
source flow/route_count.tcl
route_and_count $out/drc.rpt

# Fill the rows, largest cells first, and route again to see that the fill
# broke no spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
route_and_count $out/drc_filled.rpt
set cells_legal 1
source flow/checks.tcl

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Time both corners on extracted wires
time_extracted $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source scripts/clock_report.tcl
