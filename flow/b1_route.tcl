# B1 reroute and repair of the patched block

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

# Nets of two pins or more without a wire, which the router must route
proc unrouted_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
set unrouted [unrouted_nets]
puts "b1: [llength $unrouted] nets to route"

# Route the patched nets globally among B0's routes. A net that the earlier
# stages changed keeps its old guides in the database, which miss its new
# pins, so they are taken off, and each net is marked changed for the
# incremental route by taking one of its pins off and on again, with a held
# port buffer's dont_touch lifted for that alone.
foreach net $unrouted {
  $net clearGuides
}
global_route -start_incremental
foreach net $unrouted {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}
with_output_to_variable route_log {
  global_route -end_incremental
}
puts -nonewline $route_log

# Every pin of a net to route must lie in its guides or in the next gcell
proc uncovered_nets {nets} {
  global block
  set grid [lsort -integer [[$block getGCellGrid] getGridX]]
  set reach [expr {[lindex $grid 2] - [lindex $grid 1]}]
  set found {}
  foreach net $nets {
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
set uncovered [uncovered_nets $unrouted]
if {[llength $uncovered]} {
  error "b1: [llength $uncovered] nets have pins away from their global route, such as [[lindex $uncovered 0] getName]"
}
puts "b1: every net to route has a global route to all its pins"
set edges 0
regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges
puts "b1: global route over capacity on $edges gcell edges, as B0's route leaves it"

# Time B0's unchanged nets on B0's extracted wires and the nets to route on
# their global routes. On global routes alone B0's paths read up to 30 ps
# worse than extracted, and their repair then touched some 1,500 of B0's
# cells outside the patch.
set record [open $out/nets_rerouted.txt w]
puts $record [join [lmap net $unrouted {$net getName}] \n]
close $record
exec python3 flow/b1_spef.py $::env(B0_SPEF) $out/nets_rerouted.txt $out/b0_kept.spef >@ stdout
proc time_patched {spef} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
time_patched $out/b0_kept.spef
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "b1: before repair, [string trim $setup] ps, [string trim $hold] ps"
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/setup_before.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup_before_worst.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $out/hold_before.rpt

# Repair limits, setup and hold on the global routes, as the routing stage
# does, without moving B0's cells. Hold is repaired only where it misses, as
# in the hold ECO, because padding the ends that meet it narrowly took 449
# delay cells on B0's own paths.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_remap -skip_cell_moves -skip_placing_again -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Legalize the new and resized cells with the unchanged ones locked, and
# take the wires off every net of a cell that is new, resized or moved
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set repaired {}
set resized 0
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $before $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  lappend repaired $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "b1: repair added $added cells, resized $resized and removed $removed, legalization moved $moved"
with_output_to_variable route_log {
  global_route -end_incremental
}
puts -nonewline $route_log
time_patched $out/b0_kept.spef
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "b1: after repair, [string trim $setup] ps, [string trim $hold] ps"
report_tns -digits 1
set record [open $out/cells_repaired.txt w]
puts $record [join $repaired \n]
close $record

# Check antennas, as the routing stage does
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "b1: $antennas antenna violations"
if {$antennas} {
  error "b1: $antennas antenna violations, see $out/antennas.rpt"
}

# Route in detail. The clock repair hook then runs once more on the routed
# wires, which the placement estimate of its first pass did not see, and
# what it changes is routed again.
source flow/route_count.tcl
route_and_count $out/drc.rpt
set ::b1_clock_changed {}
set ::b1_clock_nets {}
if {[file exists flow/b1_clock.tcl]} {
  global_route -start_incremental
  source flow/b1_clock.tcl
  set clock_changed $::b1_clock_changed
  set clock_nets $::b1_clock_nets
  foreach name $clock_changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend clock_nets [[$iterm getNet] getName]
      }
    }
  }
  set unrouted_clock 0
  foreach name [lsort -unique $clock_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted_clock
    }
  }
  global_route -end_incremental
  puts "b1: clock repair on the routed block changed [llength $clock_changed] cells, wires of $unrouted_clock nets removed"
  if {[llength $clock_changed]} {
    route_and_count $out/drc_clock.rpt
  }
}
set record [open $out/clock_changed.txt w]
puts $record [join $::b1_clock_changed \n]
close $record

# Fill the rows and route again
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
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts "b1: routed, [string trim $setup] ps, [string trim $hold] ps"
report_tns -digits 1
