# Hold ECO on the routed block

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner_alone 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Time hold at FF alone on extracted wires, as sign-off does
time_extracted $out/$design.spef
with_output_to_variable slack { report_worst_slack -min -digits 1 }
puts "eco: before the ECO, [string trim $slack] ps at FF"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_before.rpt

# Record where every cell stands, to find the ones that legalization moves
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Insert hold cells where FF misses, then legalize them among the placed cells
remove_fillers
global_route -start_incremental
set before [cell_places $block]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose

# Take the wires off every net of a cell that legalization moved, so that they
# are routed again from its new place
set moved 0
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} continue
  incr moved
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
puts "eco: $moved placed cells moved, $unrouted nets to route again"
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

# Hold at FF on the wires as routed
time_extracted $out/$design.spef
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
with_output_to_variable slack { report_worst_slack -min -digits 1 }
puts "eco: after the ECO, [string trim $slack] ps at FF"
