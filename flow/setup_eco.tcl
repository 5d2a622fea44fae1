# Setup ECO on the routed block

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Time setup on extracted wires with both corners loaded, as the final stage
# and sign-off do
time_extracted $out/$design.spef
with_output_to_variable slack { report_worst_slack -max -digits 1 }
puts "setup_eco: before the ECO, [string trim $slack] ps"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_before.rpt

# Record every cell's place and master, to find the ones that the repair
# resizes or legalization moves
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Resize or buffer the paths within the margin, then legalize
remove_fillers
global_route -start_incremental
set before [cell_states $block]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

# Take the wires off every net of a changed cell, so that they are routed
# again to its new pins
set changed 0
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
}
puts "setup_eco: $changed cells added, resized or moved, $unrouted nets to route again"
global_route -end_incremental

# Route the changes, fill the rows and route once more to see that the fill
# broke no spacing
source flow/route_count.tcl
route_and_count $out/drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
route_and_count $out/drc_filled.rpt
set cells_legal 1
source flow/checks.tcl
write_db $out/$design.odb

# Setup on the wires as routed
time_extracted $out/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
with_output_to_variable slack { report_worst_slack -max -digits 1 }
puts "setup_eco: after the ECO, [string trim $slack] ps"
