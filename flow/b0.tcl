# B0 outline

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Mean early arrival of the registers that feed an SRAM's inputs
proc feeding_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "b0: no register feeds [$inst getName]"
  }
  return [expr {$sum / $count}]
}

# Early arrival at an SRAM's clock pin
proc sram_arrival {term} {
  get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] arrival_min_rise
}

# Measure the clock lead of each SRAM in A0, which the rebuilt trees keep
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match sram_clock_buffer_* [$inst getName]]} {
    continue
  }
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend sram_clocks [list $inst $term]
    }
  }
}
estimate_parasitics -placement
set a0_leads [dict create]
foreach pair $sram_clocks {
  lassign $pair buffer term
  dict set a0_leads [$buffer getName] [expr {[feeding_arrival [$term getInst]] - [sram_arrival $term]}]
}
puts "b0: [llength $sram_clocks] SRAM clock buffers, A0's clock lead measured"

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
set north_moved [dict create]
foreach term [$block getBTerms] {
  set shape [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  lassign [dict get $before [$term getName]] layer x0 y0 x1 y1
  if {$y1 == $die_top + $strip} {
    dict set north_moved [$term getName] 1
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
# crosses the new edge keeps the end that A0's strap has. An M5 strap ends on
# the via pad of the last rail of its own net, which can be a row lower in B0
# than the strip's height, because the kept rows need not be even. A strap
# that A0 ran past its own last rail to the core edge ends as far past B0's.
set a0_core_top [expr {$cut + $strip}]
set half_row [expr {$row_height / 2}]
foreach net {VDD VSS} {
  set rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M1" && [$box dx] > [$box dy]} {
        lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  dict set rails_of $net [lsort -integer -unique $rails]
}

# Last rail of a net at or below a height
proc last_rail {rails height} {
  set found ""
  foreach rail $rails {
    if {$rail <= $height} {
      set found $rail
    }
  }
  if {$found eq ""} {
    error "b0: no rail below $height"
  }
  return $found
}

# New top of a strap or supply pin of a net that crosses the new edge
proc strap_top {net top} {
  global rails_of cut a0_core_top half_row
  set rails [dict get $rails_of $net]
  set past [expr {$top - [last_rail $rails $top]}]
  if {$past <= $half_row} {
    return [expr {[last_rail $rails $cut] + $past}]
  }
  return [expr {$cut + $top - $a0_core_top}]
}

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
      } elseif {[$box yMax] > $cut + $half_row} {
        if {[$box dy] <= [$box dx]} {
          error "b0: a $net shape on [[$box getTechLayer] getName] at [$box yMin] crosses the new edge"
        }
        set top [strap_top $net [$box yMax]]
        dict set strap_ends "$net [[$box getTechLayer] getName]" [format %.3f [expr {double($top) / $dbu}]]
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] \
          $top [$box getWireShapeType] [$box getDirection] [$box getWidth]
        odb::dbSBox_destroy $box
        incr cut_straps
      }
    }
  }
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] > $die_top} {
        set top [strap_top $net [$box yMax]]
        dict set strap_ends "$net pin [[$box getTechLayer] getName]" [format %.3f [expr {double($top) / $dbu}]]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $top
        odb::dbBox_destroy $box
        incr cut_straps
      }
    }
  }
}
puts "b0: grid trimmed, $removed shapes and vias removed, $cut_straps straps and supply pins cut"
dict for {what top} $strap_ends {
  puts "b0: $what straps end at $top um"
}

# Report the room between the SRAMs and the new core edge
set highest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] > $highest} {
      set highest [$box yMax]
      set top_sram [$inst getName]
    }
  }
}
set room [expr {double($cut - $highest) / $dbu}]
if {$room < 0} {
  error "b0: $top_sram reaches above the new core edge"
}
puts [format "b0: %s is the highest SRAM, %.3f um below the core edge, halo %s um" $top_sram $room $::env(MACRO_HALO)]

# Standard-cell area and its share of the free rows in a band below the
# edge, over the whole width and in the fullest window of 50 um
proc band_density {low high} {
  global block dbu
  set core [$block getCoreArea]
  set window [expr {50 * $dbu}]
  set step [expr {10 * $dbu}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getName] eq $::env(TAP_CELL)} {
      continue
    }
    lassign [$inst getLocation] x y
    set y_mid [expr {$y + [$master getHeight] / 2}]
    if {$y_mid >= $low && $y_mid < $high} {
      lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
  }
  set results {}
  set worst 0.0
  for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $step} {
    set x1 [expr {min($x0 + $window, [$core xMax])}]
    set free [expr {double($x1 - $x0) * ($high - $low)}]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
      set dy [expr {min($high, $by1) - max($low, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
      }
    }
    set used 0.0
    foreach cell $cells {
      lassign $cell x area
      if {$x >= $x0 && $x < $x1} {
        set used [expr {$used + $area}]
      }
    }
    if {$free > 0.25 * $window * ($high - $low) && $used / $free > $worst} {
      set worst [expr {$used / $free}]
    }
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [lindex $cell 1]}]
  }
  set free [expr {double([$core dx]) * ($high - $low)}]
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min([$core xMax], $bx1) - max([$core xMin], $bx0)}]
    set dy [expr {min($high, $by1) - max($low, $by0)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
    }
  }
  return [list [expr {100 * $used / $free}] [expr {100 * $worst}]]
}

# Measure the band below the new edge as A0 has it
set band [expr {40 * $dbu}]
lassign [band_density [expr {$cut - $band}] $cut] band_mean band_peak
puts [format "b0: A0's cells fill %.0f%% of the band 40 um below the new edge, %.0f%% in its fullest 50 um" $band_mean $band_peak]

# Find the port buffers, which stay beside their pins
set port_buffers [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    dict set port_buffers [$inst getName] $port
  }
}

# Distance from each port buffer to its pin, in um on average
proc port_buffer_distance {} {
  global block dbu port_buffers
  set total 0.0
  dict for {name port} $port_buffers {
    lassign [[$block findInst $name] getLocation] x y
    set pin [[lindex [$port getBPins] 0] getBBox]
    set total [expr {$total + abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
  }
  return [expr {$total / [dict size $port_buffers] / $dbu}]
}
set a0_port_distance [port_buffer_distance]

# Note where every standard cell starts
set start [dict create]
set strip_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  dict set start [$inst getName] [$inst getLocation]
  if {[[$inst getBBox] yMax] > $cut && ![dict exists $port_buffers [$inst getName]]} {
    lappend strip_cells [$inst getName]
  }
}

# Move the north port buffers down with their pins, and hold every port
# buffer where it is while the other cells are placed
set north_buffers 0
dict for {name port} $port_buffers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {[dict exists $north_moved [$port getName]]} {
    $inst setLocation $x [expr {$y - $strip}]
    incr north_buffers
  }
  $inst setPlacementStatus FIRM
}
puts "b0: $north_buffers north port buffers moved down with their pins, [dict size $port_buffers] held"

# Hold A0's clock trees too. Their cells in the strip, roots included, move
# down by the strip's height, as the clock pins do, so that every branch
# below a moved cell gets the same extra wire and the trees stay balanced.
# Built again on the new placement, the trees clocked one SRAM 38.6 ps off
# A0's lead, and hold repair then added over 4,000 delay cells.
set tree_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $port_buffers $name] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[[$output getNet] getSigType] eq "CLOCK" || [string match clkbuf_* $name] || [string match ICG* $master]} {
    lappend tree_cells $inst
  }
}
foreach pair $sram_clocks {
  if {[lindex $pair 0] ni $tree_cells} {
    lappend tree_cells [lindex $pair 0]
  }
}
set tree_moved 0
foreach inst $tree_cells {
  lassign [$inst getLocation] x y
  if {[[$inst getBBox] yMax] > $cut} {
    $inst setLocation $x [expr {$y - $strip}]
    incr tree_moved
  }
  $inst setPlacementStatus FIRM
}
set free_strip_cells {}
foreach name $strip_cells {
  if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} {
    lappend free_strip_cells $name
  }
}
puts "b0: [llength $tree_cells] clock tree cells held, $tree_moved of them moved down with the edge"

# Place the cells within B0_FREE_BAND of the new edge again, from A0's
# placement, with every cell farther south locked. The strip's cells start on
# the top row at their own x. Placing only these, with all others locked,
# crowded them into the rows under the edge, and the global route then
# overflowed there. Placing every cell again moved the whole block by 26 um
# on average and overflowed at the pin edge of the second bitmap, which A0's
# placement routes.
set free_from [expr {$cut - int($::env(B0_FREE_BAND) * $dbu)}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $free_from} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $free_strip_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$cut - [[$inst getMaster] getHeight]}]
}
puts "b0: cells more than $::env(B0_FREE_BAND) um below the edge locked, [llength $locked] of them"
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
dict for {name port} $port_buffers {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure how far the cells went and how full the band is now
set all_moves {}
set strip_moves {}
dict for {name location} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  if {$distance > 0} {
    lappend all_moves $distance
  }
}
foreach name $strip_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [dict get $start $name] x0 y0
  lassign [$inst getLocation] x1 y1
  lappend strip_moves [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
}
foreach {label moves} [list "cells moved" $all_moves "strip cells moved" $strip_moves] {
  set moves [lsort -real $moves]
  set count [llength $moves]
  set sum 0.0
  foreach move $moves {
    set sum [expr {$sum + $move}]
  }
  puts [format "b0: %d %s, %.1f um on average, %.1f um at the 90th percentile, %.1f um at most" \
    $count $label [expr {$sum / $count}] [lindex $moves [expr {int(0.9 * ($count - 1))}]] [lindex $moves end]]
}
lassign [band_density [expr {$cut - $band}] $cut] band_mean band_peak
puts [format "b0: cells fill %.0f%% of the band 40 um below the edge, %.0f%% in its fullest 50 um" $band_mean $band_peak]
puts [format "b0: port buffers %.1f um from their pins on average, %.1f um in A0" [port_buffer_distance] $a0_port_distance]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins of the registers, SRAMs and clock gates
proc clock_pins {} {
  return [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
}

# Worst slew at a clock pin, in ps, at the slow corner
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Sinks of a clock net with their places in um: a list of {iterm x y}
proc clock_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $sinks
}

# Farthest sink of a clock net from its driver, in um along x and y
proc clock_reach {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set output [$inst getFirstOutput]
  lassign [$output getAvgXY] ok x0 y0
  set reach 0.0
  foreach sink [clock_sinks [$output getNet]] {
    lassign $sink iterm x y
    set reach [expr {max($reach, abs($x - $x0 / double($dbu)) + abs($y - $y0 / double($dbu)))}]
  }
  return $reach
}

# Centre a cell on a point in um; detailed placement legalizes it
proc centre_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu) - [$master getHeight] / 2}]
}

# Leaf drivers of the clock trees: buffers and clock gates whose clock net
# ends only at registers and clock gates. Leaf buffers are grouped by the
# net that drives them; the SRAMs' clock buffers and nets with a port stay.
set leaf_groups [dict create]
set gate_leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set is_buffer [string match BUF* $master]
  if {[[$inst getMaster] isBlock] || !($is_buffer || [string match ICG* $master])} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set leaf 1
  foreach sink [clock_sinks $net] {
    set sink_master [[lindex $sink 0] getInst]
    set sink_master [$sink_master getMaster]
    if {[$sink_master isBlock] || [string match BUF* [$sink_master getName]] || [string match INV* [$sink_master getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  if {$is_buffer} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend leaf_groups [[$iterm getNet] getName] $inst
      }
    }
  } else {
    lappend gate_leaves $inst
  }
}

# Share the sinks of each group of leaf buffers out again by place, when one
# of them reaches farther than B0_LEAF_REACH: the sinks fall into as many
# clusters as there are buffers, each at most a quarter over the mean, and
# each buffer moves to the middle of its cluster. Every sink keeps its depth
# in the tree, and no cell is added. The clusters come from ten rounds of
# nearest-centre assignment, the nearest pairs first.
proc share_sinks {buffers} {
  set sinks {}
  set centres {}
  set empty 0
  foreach buffer $buffers {
    set own [clock_sinks [[$buffer getFirstOutput] getNet]]
    set sx 0.0
    set sy 0.0
    foreach sink $own {
      lappend sinks $sink
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    if {[llength $own]} {
      lappend centres [list [expr {$sx / [llength $own]}] [expr {$sy / [llength $own]}]]
    } else {
      incr empty
    }
  }
  if {![llength $sinks]} {
    return 0
  }
  # A buffer without sinks, such as a new one, starts at the sink farthest
  # from the centres so far
  for {} {$empty > 0} {incr empty -1} {
    set far ""
    set far_distance -1.0
    foreach sink $sinks {
      lassign $sink iterm x y
      set nearest ""
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq ""} {
        set nearest 0.0
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far [list $x $y]
      }
    }
    lappend centres $far
  }
  set count [llength $buffers]
  set limit [expr {int(ceil(1.25 * [llength $sinks] / $count))}]
  for {set round 0} {$round < 10} {incr round} {
    set pairs {}
    set index 0
    foreach sink $sinks {
      lassign $sink iterm x y
      set cluster 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $cluster]
        incr cluster
      }
      incr index
    }
    set owner [lrepeat [llength $sinks] -1]
    set sizes [lrepeat $count 0]
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance index cluster
      if {[lindex $owner $index] < 0 && [lindex $sizes $cluster] < $limit} {
        lset owner $index $cluster
        lset sizes $cluster [expr {[lindex $sizes $cluster] + 1}]
      }
    }
    if {[lsearch -exact $sizes 0] >= 0} {
      return 0
    }
    set sums [lrepeat $count {0.0 0.0}]
    foreach sink $sinks cluster $owner {
      lassign [lindex $sums $cluster] sx sy
      lset sums $cluster [list [expr {$sx + [lindex $sink 1]}] [expr {$sy + [lindex $sink 2]}]]
    }
    set centres {}
    foreach sum $sums size $sizes {
      lappend centres [list [expr {[lindex $sum 0] / $size}] [expr {[lindex $sum 1] / $size}]]
    }
  }
  foreach sink $sinks cluster $owner {
    set iterm [lindex $sink 0]
    set net [[[lindex $buffers $cluster] getFirstOutput] getNet]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer $buffers centre $centres {
    centre_cell $buffer {*}$centre
  }
  return 1
}

# A clock gate, or a buffer that has no other in its group, moves to the
# middle of its own sinks. Clock gates move first, so that the leaf buffers
# that drive them share them out where they then stand; a clock gate on a net
# that also drives buffers, such as an SRAM's clock buffer, stays.
proc centre_on_sinks {inst} {
  set sx 0.0
  set sy 0.0
  set sinks [clock_sinks [[$inst getFirstOutput] getNet]]
  if {![llength $sinks]} {
    return
  }
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  centre_cell $inst [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
}
puts [format "b0: worst clock pin slew %.1f ps at SS before the clock repair" [worst_clock_slew]]
set leaf_nets [dict create]
dict for {parent buffers} $leaf_groups {
  foreach buffer $buffers {
    dict set leaf_nets [[[$buffer getFirstOutput] getNet] getName] 1
  }
}
proc clock_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}
set moved_drivers 0
foreach inst $gate_leaves {
  if {[dict exists $leaf_nets [clock_input_net $inst]] && [clock_reach $inst] > $::env(B0_LEAF_REACH)} {
    centre_on_sinks $inst
    incr moved_drivers
  }
}

set shared_groups 0
set shared_buffers 0
dict for {parent buffers} $leaf_groups {
  set reach 0.0
  foreach buffer $buffers {
    set reach [expr {max($reach, [clock_reach $buffer])}]
  }
  if {$reach <= $::env(B0_LEAF_REACH)} {
    continue
  }
  if {[llength $buffers] > 1 && [share_sinks $buffers]} {
    incr shared_groups
    incr shared_buffers [llength $buffers]
    continue
  }
  foreach buffer $buffers {
    if {[clock_reach $buffer] > $::env(B0_LEAF_REACH)} {
      centre_on_sinks $buffer
      incr moved_drivers
    }
  }
}

puts "b0: sinks shared out again under $shared_buffers leaf buffers of $shared_groups groups, $moved_drivers other leaf drivers moved to their sinks"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# What is still slow gets more drive. In A0 the leaf nets under the band span
# 5 to 40 um; placed again, 68 of them spanned 43 to 119 um, and B0's first
# sign-off read clock slew at TT of 153.6 ps against the specification's
# 60 ps. Tuning the standing trees (repair_clock_tree) left the slew as it
# was, and subtrees under every slow net, with no sharing first, took 1,266
# to 2,639 clock buffers, 4.8% more cell area at 1,688 (B0 run record).
proc slow_clock_nets {} {
  set nets {}
  foreach pin [clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(B0_CLOCK_SLEW_FAR)} {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A clock gate that drives a slow net takes the strongest size of its Vt,
# and goes back to its own size if its net is still slow. Then each net that
# is still slow gets a subtree from the tree builder,
# without the non-default rule, which left the global route 33 to 55 edges
# over capacity along the new edge. A net that also drives buffers, such as
# an SRAM's clock buffer, keeps A0's tree, because a subtree there took one
# SRAM's clock lead from 22.7 to 1.1 ps. The slow pins left on such nets
# are clock gates' clock pins, which the sign-off's clock slew check does not
# count among the register clock pins; A0's own read up to 57 ps at TT.
set far_nets [slow_clock_nets]
puts [format "b0: worst clock pin slew %.1f ps at SS after the leaves were shared out, %d nets over %s ps" \
  [worst_clock_slew] [llength $far_nets] $::env(B0_CLOCK_SLEW_FAR)]
set upsized 0
set gate_masters [dict create]
set db [ord::get_db]
foreach name $far_nets {
  set driver [clock_driver [$block findNet $name]]
  set master [[$driver getMaster] getName]
  if {[regexp {^ICGx[0-9A-Za-z]+(_ASAP7_75t_[A-Z]+)$} $master -> vt] && $master ne "ICGx8DC$vt"} {
    $driver swapMaster [$db findMaster "ICGx8DC$vt"]
    dict set gate_masters [$driver getName] $master
    incr upsized
  }
}
detailed_placement
estimate_parasitics -placement
set far_nets {}
set split_nets {}
foreach name [slow_clock_nets] {
  set net [$block findNet $name]
  set buffered 0
  foreach sink [clock_sinks $net] {
    if {[string match BUF* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  set driver [clock_driver $net]
  if {$buffered} {
    puts "b0: slow clock net $name drives buffers and keeps its tree"
  } elseif {[string match BUF* [[$driver getMaster] getName]]} {
    lappend split_nets $name
  } else {
    lappend far_nets $name
  }
}

# A slow net driven by a leaf buffer is split among new buffers of the same
# master on the same driving net, one for each B0_LEAF_REACH of the sinks'
# extent and at most four in all, so that its registers keep their depth in
# the tree. Subtrees there put 54 port registers of the dequeue interface
# 111 ps after the clock's mean arrival at SS, against the limit of 58.8 ps.
set split_buffers 0
foreach name $split_nets {
  set net [$block findNet $name]
  set driver [clock_driver $net]
  set xs {}
  set ys {}
  foreach sink [clock_sinks $net] {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pieces [expr {min(4, max(2, int(ceil($extent / $::env(B0_LEAF_REACH)))))}]
  set input_net [$block findNet [clock_input_net $driver]]
  set buffers [list $driver]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set split_name "b0_clock_split_$split_buffers"
    set inst [odb::dbInst_create $block [$driver getMaster] $split_name]
    set output_net [odb::dbNet_create $block "${split_name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    incr split_buffers
  }
  if {![share_sinks $buffers]} {
    foreach inst [lrange $buffers 1 end] {
      set output_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    puts "b0: the sinks of $name could not be shared among [llength $buffers] buffers"
    lappend far_nets $name
  }
}
global_connect
puts "b0: [llength $split_nets] slow nets of leaf buffers split among $split_buffers new buffers"

# A clock gate whose net is still slow gets a subtree, whose root buffer
# then drives the sinks, so the gate goes back to its own size
set restored 0
foreach name $far_nets {
  set driver [clock_driver [$block findNet $name]]
  if {$driver ne "NULL" && [dict exists $gate_masters [$driver getName]]} {
    $driver swapMaster [$db findMaster [dict get $gate_masters [$driver getName]]]
    incr restored
    incr upsized -1
  }
}
puts "b0: $restored clock gates of nets that get a subtree take their own size again"
puts [format "b0: %d clock gates upsized, worst clock pin slew %.1f ps at SS, %d nets over %s ps" \
  $upsized [worst_clock_slew] [llength $far_nets] $::env(B0_CLOCK_SLEW_FAR)]
foreach name $far_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      puts [format "b0: slow clock net %s, driver %s, %d sinks, reach %.1f um" $name \
        [[$driver getMaster] getName] [llength [clock_sinks [$block findNet $name]]] [clock_reach $driver]]
    }
  }
}
if {[llength $far_nets]} {
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -clk_nets $far_nets -max_slew $::env(B0_CLOCK_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
  set_propagated_clock [all_clocks]
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
puts [format "b0: worst clock pin slew %.1f ps at SS after the clock repair" [worst_clock_slew]]

# The shared and split leaves can leave a branch of port registers late
# against the clock's mean arrival: on the A0 of release 1.3, split buffers
# on one branch and a weaker leaf put the ingress and descriptor registers
# there 85.8 ps after the mean at SS, against the specification's 58.8 ps.
# Every clock buffer from such a register's leaf up B0_PORT_LEVELS levels
# takes the strongest buffer of the tree builder's list. Upsizing alone, up
# to three levels, left that branch 73.5 ps late.
proc slow_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 $pin
  }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "b0: no rising core_clk edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc port_clock_pins {} {
  set cells {}
  foreach paths [list [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
                      [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 4]] {
    foreach path $paths {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![get_property $point is_port]} {
          dict set cells [get_full_name [get_property $point instance]] 1
        }
      }
    }
  }
  return $cells
}

proc late_port_pins {aim} {
  set ports [port_clock_pins]
  set times {}
  set port_times {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [slow_arrival $pin]
    lappend times $time
    if {[dict exists $ports [get_full_name $cell]]} {
      lappend port_times [list [get_full_name $pin] $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set late {}
  set worst 0.0
  foreach entry $port_times {
    set offset [expr {[lindex $entry 1] - $mean}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $aim} {
      lappend late [lindex $entry 0]
    }
  }
  return [list $late $worst]
}

estimate_parasitics -placement
lassign [late_port_pins $::env(B0_PORT_AIM)] late_pins worst_port
puts [format "b0: %d port registers over %s ps after the mean clock arrival at SS, at worst %.1f ps" \
  [llength $late_pins] $::env(B0_PORT_AIM) $worst_port]
set strongest [lindex $::env(CTS_BUFFERS) end]
regexp {^(BUF[0-9A-Za-z]+)_ASAP7_75t_[A-Z]+$} $strongest -> strongest_size
set upsized_buffers {}
foreach name $late_pins {
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < $::env(B0_PORT_LEVELS) && $net ne "NULL"} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^BUF[0-9A-Za-z]+(_ASAP7_75t_[A-Z]+)$} $master -> vt] && $master ne "$strongest_size$vt"} {
      $driver swapMaster [$db findMaster "$strongest_size$vt"]
      dict set upsized_buffers [$driver getName] 1
    }
    set input [clock_input_net $driver]
    if {$input eq ""} {
      break
    }
    set net [$block findNet $input]
  }
}
detailed_placement
estimate_parasitics -placement
lassign [late_port_pins $::env(B0_PORT_AIM)] late_pins worst_port
puts [format "b0: %d clock buffers upsized for port registers, %d still over %s ps, at worst %.1f ps" \
  [dict size $upsized_buffers] [llength $late_pins] $::env(B0_PORT_AIM) $worst_port]

# A leaf buffer whose port registers are still late takes its clock from
# the net above its own driver, one buffer stage earlier
set lifted {}
foreach name $late_pins {
  set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
  set leaf [clock_driver [[$inst findITerm CLK] getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]] || [dict exists $lifted [$leaf getName]]} {
    continue
  }
  set parent [clock_driver [$block findNet [clock_input_net $leaf]]]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
    continue
  }
  set above [$block findNet [clock_input_net $parent]]
  set input [$leaf findITerm A]
  $input disconnect
  $input connect $above
  dict set lifted [$leaf getName] 1
}
estimate_parasitics -placement
lassign [late_port_pins $::env(B0_PORT_AIM)] late_pins worst_port
puts [format "b0: %d leaf buffers moved one stage up the tree, %d port registers still over %s ps, at worst %.1f ps" \
  [dict size $lifted] [llength $late_pins] $::env(B0_PORT_AIM) $worst_port]

# Compare each SRAM's clock lead with A0's
set worst_change 0.0
set least_lead ""
foreach pair $sram_clocks {
  lassign $pair buffer term
  set lead [expr {[feeding_arrival [$term getInst]] - [sram_arrival $term]}]
  set change [expr {$lead - [dict get $a0_leads [$buffer getName]]}]
  if {abs($change) > abs($worst_change)} {
    set worst_change $change
  }
  if {$least_lead eq "" || $lead < $least_lead} {
    set least_lead $lead
  }
}
puts [format "b0: SRAM clock lead at least %.1f ps, at most %.1f ps off A0's" $least_lead $worst_change]
if {$least_lead < 0} {
  error "b0: an SRAM is clocked after the registers that feed it"
}

# Read the constraints again before the repairs, so that the port budgets
# count from the mean clock arrival of B0's trees. The reference register
# that the constraints chose on A0's database at the start is no longer at
# the mean after the cut, and on release 1.4's A0 the repairs then padded
# the hold of more than 1,000 output ports that met it, which left B0 2.21%
# over A0's standard-cell area (run record B0 outline, Cell area of release
# 1.4).
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold on the new placement, as the clock tree stage does.
# Both hold repairs here pad only the ends that miss their margin
# (ECO_HOLD_OPTIONS), and both setup repairs change only the cells of
# failing paths (B0_SETUP_OPTIONS). Keeping hold slack in hand at ends that
# met it took 1,034 delay cells on the placement and 2,877 on the global
# routes of release 1.3's A0, and setup repairs that sized every cell left
# B0 3.12% over A0's area on release 1.4's.
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_MARGIN) {*}$::env(B0_SETUP_OPTIONS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose

# Route globally with A0's layer adjustments. The router takes no nets first
# for timing, because with them routed first one to eleven edges stayed one
# track over, and the repairs that follow deal with timing. B0 holds A0's
# wiring in 9% less area, and no placement or layer setting tried brought
# the last few edges under capacity (run record B0 outline), so up to
# B0_OVERFLOW_EDGES edges may stay over, and the detailed router must then
# end with no violation.
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
with_output_to_variable route_log {
  global_route -congestion_report_file $out/congestion.rpt -critical_nets_percentage 0 -verbose
}
puts -nonewline $route_log
set edges 0
regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $route_log -> edges
if {$edges > $::env(B0_OVERFLOW_EDGES)} {
  error "b0: global route overflows on $edges gcell edges, see $out/congestion.rpt"
}
puts "b0: global route over capacity on $edges gcell edges"
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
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
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_MARGIN) {*}$::env(B0_SETUP_OPTIONS)

# Repair hold on the global routes with the clock tree stage's margin, not
# the routing stage's. At 15 ps the repair added 3,462 delay cells and left
# 13 edges over capacity, and the hold ECO that follows times FF on the
# extracted wires with its own margin.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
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
if {$edges > $::env(B0_OVERFLOW_EDGES)} {
  error "b0: global route overflows on $edges gcell edges after the repair"
}
puts "b0: global route over capacity on $edges gcell edges after the repair"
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

# B0 keeps the port registers within A0's bound of the mean clock arrival,
# which the repair of the clock leaves can break
source flow/port_check.tcl
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set port_misses [port_register_misses $out/clocks.rpt $periods {slow fast}]
if {[llength $port_misses]} {
  error "b0: port registers too far from the mean clock arrival: [join $port_misses {, }]"
}
puts "b0: port registers of both clocks within their bound of the mean arrival at both corners"
