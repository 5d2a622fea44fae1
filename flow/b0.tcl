# B0 outline

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Write the outline and the signal pins for the B0 plan
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  lappend ports "\{\"name\": \"[$term getName]\", \"layer\": \"[[$shape getTechLayer] getName]\",\
    \"box\": \[[$shape xMin], [$shape yMin], [$shape xMax], [$shape yMax]\]\}"
}
set facts [open $out/outline_facts.json w]
puts $facts "\{\"dbu\": $dbu, \"row_height\": $row_height,"
puts $facts " \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
puts $facts " \"core\": \[[$core xMin], [$core yMin], [$core xMax], [$core yMax]\],"
puts $facts " \"ports\": \[\n  [join $ports ",\n  "]\n \]\}"
close $facts

# Work out the rows to keep and the pin moves
exec python3 flow/b0_plan.py $out/outline_facts.json $::env(A0_FLOORPLAN_DEF) $out/outline_plan.tcl \
  $out/outline_plan.json >@ stdout
source $out/outline_plan.tcl
set cut [expr {[$core yMin] + $kept_rows * $row_height}]
set die_top [expr {[$die yMax] - $strip}]

# Take out the fill, and the taps of the rows that go
remove_fillers
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL) && [[$inst getBBox] yMax] > $cut} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "b0: $taps taps deleted in the strip"

# Remove every signal wire. With A0's other wires kept, the global route of
# the 14,906 nets that reach into the strip stayed 10 to 20 tracks over
# capacity along the new north edge west of the north pins, where the strip
# had carried their traffic, so every signal net is routed again on the kept
# placement.
set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "b0: wires of $unrouted signal nets removed"

# Remove the strip's rows and shrink the die
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [$die xMax] $die_top
$block setDieArea $outline
set outline [odb::Rect]
$outline init [$core xMin] [$core yMin] [$core xMax] $cut
$block setCoreArea $outline
set die [$block getDieArea]
set core [$block getCoreArea]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [[$row getBBox] yMax])}]
}
if {$top_row != $cut} {
  error "b0: the rows end at $top_row, not at $cut"
}
puts [format "b0: %d row pieces removed, die %.2f x %.2f um, core %.2f x %.2f um" $removed \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# End the horizontal tracks inside the new die. The router shifted some
# track grids of A0, so the grids are cut rather than made again.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set across {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend across [$grid getGridPatternX $index]
  }
  set along {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    lappend along [list $origin [expr {min($count, ($die_top - $origin) / $step + 1)}] $step]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $across {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $along {
    $grid addGridPatternY {*}$pattern
  }
}

# Move the north pins down with the edge, and see that each keeps its shape
set before [dict create]
foreach term [$block getBTerms] {
  set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  dict set before [$term getName] [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
place_north_pins
set moved_pins 0
foreach term [$block getBTerms] {
  set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  lassign [dict get $before [$term getName]] layer x0 y0 x1 y1
  if {$y1 == $die_top + $strip} {
    set y0 [expr {$y0 - $strip}]
    set y1 [expr {$y1 - $strip}]
    incr moved_pins
  }
  set now [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {$now ne [list $layer $x0 $y0 $x1 $y1]} {
    error "b0: pin [$term getName] is at $now, not at [list $layer $x0 $y0 $x1 $y1]"
  }
}
puts "b0: $moved_pins north pins moved down [expr {double($strip) / $dbu}] um, all others in place"

# End the M7 blockages at the new die edge
set trimmed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] > $die_top} {
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax]] x0 y0 x1
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $die_top
    incr trimmed
  }
}
puts "b0: $trimmed blockages end at the new die edge"

# Trim the supply grid. Shapes and vias above the top rail go. A strap that
# crosses the new edge ends as far above the new top rail as A0's ended
# above its own, which is the strip's height lower, because both top rails
# are of the same net.
set removed 0
set cut_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {([$box yMin] + [$box yMax]) / 2 > $cut} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[$box yMin] >= $cut} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {[$box yMax] > $cut + $row_height / 2} {
        if {[$box dy] <= [$box dx]} {
          error "b0: a $net shape on [[$box getTechLayer] getName] at [$box yMin] crosses the new edge"
        }
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
          [expr {[$box yMax] - $strip}] [$box getWireShapeType] [$box getDirection] [$box getWidth]
        odb::dbSBox_destroy $box
        incr cut_straps
      }
    }
  }
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] > $die_top} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]
        odb::dbBox_destroy $box
        incr cut_straps
      }
    }
  }
}
puts "b0: grid trimmed, $removed shapes and vias removed, $cut_straps straps and supply pins cut"

# Place the strip's cells again south of the edge with every other cell
# locked. Legalization alone put them on the nearest free sites, up to 90 um
# off over the bitmap row, and the global route then overflowed along the
# north edge, so they are spread by an incremental global placement first.
set strip_cells {}
set locked {}
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  dict set start [$inst getName] [$inst getLocation]
  if {[[$inst getBBox] yMax] > $cut} {
    lappend strip_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
foreach inst $strip_cells {
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$cut - [[$inst getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
}
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure how far the strip's cells went
set total 0.0
set farthest 0.0
foreach inst $strip_cells {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
set moved_cells [llength $strip_cells]
puts [format "b0: %d cells moved out of the strip, %.1f um on average, %.1f um at most" \
  $moved_cells [expr {$moved_cells ? $total / $moved_cells : 0}] $farthest]

# Even out the clock trees, whose leaf buffers and registers in the strip
# moved by up to 200 um. Without it the core tree's spread at SS doubled to
# 120 ps, and its port registers lay 64 ps from their mean against 59.
source $::env(B0_CLOCK_REPAIR)
detailed_placement
check_placement -verbose

# Route globally. The layer adjustments are B0's own, because with A0's the
# corridor over the block descriptors, which takes the strip's traffic west
# of the north pins, overflowed by 43 tracks. With these one M2 edge west of
# the descriptors stays one track over its adjusted capacity with free tracks
# left, so the route is let through and the count is reported.
foreach {layers share} $::env(B0_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
with_output_to_variable route_log {
  global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
}
puts -nonewline $route_log
set edges 0
regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges
puts "b0: global route overflow on $edges gcell edges"
estimate_parasitics -global_routing
with_output_to_variable slack { report_worst_slack -max -digits 1 }
puts "b0: before repair, [string trim $slack] ps"
with_output_to_variable slack { report_worst_slack -min -digits 1 }
puts "b0: before repair, [string trim $slack] ps"

# Repair limits, setup and hold on the global routes as the routing stage does
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Legalize the new and resized cells with the unchanged ones locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a cell that legalization moved
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr shifted
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "b0: $shifted cells moved in legalization after the repair"
with_output_to_variable route_log {
  global_route -end_incremental
}
puts -nonewline $route_log
set edges 0
regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges
puts "b0: global route overflow on $edges gcell edges after the repair"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check antennas, as in the routing stage
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "b0: $antennas antenna violations"
if {$antennas} {
  error "b0: $antennas antenna violations, see $out/antennas.rpt"
}

# Route in detail, fill the rows and route again
source flow/route_count.tcl
route_and_count $out/drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
route_and_count $out/drc_filled.rpt
set cells_legal 1
source flow/checks.tcl

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source scripts/clock_report.tcl
