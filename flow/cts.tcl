# Clock trees

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
source flow/open.tcl
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires as M5, where the tree is routed. The platform's figure
# is for the thin lower layers and more than doubles the tree's delay.
set_wire_rc -clock -layer M5

# Put a buffer on every signal port that has none, and keep each port's
# buffer through the repairs, which would otherwise rebuild it. Sign-off asks
# for a buffer between each port and the logic behind it.
buffer_ports -inputs -outputs
set port_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"

# Take the SRAM clock pins off the core clock before the tree is built. The
# tree builder would balance them as sinks of their own.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside"

# Build both trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $out/cts.rpt

# Order each scan chain by clock leaf and buffer any long new link
source flow/chain_order.tcl
repair_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the ungated nets of the core tree, from the port down through its buffers
set tree_nets [list $clock_net]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach term [[lindex $tree_nets $index] getITerms] {
    set inst [$term getInst]
    if {[$term getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
set taps {}
foreach net [lrange $tree_nets 1 end] {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [$term getAvgXY] found x y
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      lappend taps [list $net [get_property [get_pins $name] arrival_min_rise] $x $y]
    }
  }
}
puts "cts: [llength $taps] ungated tree nets to hang SRAMs on"

# Mean early arrival at FF of the registers that feed an SRAM's inputs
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
    error "cts: no register feeds [$inst getName]"
  }
  return [expr {$sum / $count}]
}

# Give each SRAM a buffer of its own beside its clock pin. The pin takes
# 25 fF, as much as fifty flip-flops, so it would slow any tree net it joined.
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_buffers {}
foreach term $sram_pins {
  set inst [$term getInst]
  set box [$inst getBBox]
  lassign [$term getAvgXY] found pin_x pin_y
  set index [llength $sram_buffers]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $term connect $net
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 4 * $dbu : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
}
global_connect

# Feed each SRAM buffer from the tree net that gives the clock lead. A tap's
# estimated arrival at the SRAM is its own arrival, the wire to the buffer
# and the delay behind the buffer. That delay is measured on each try and
# used to pick the next, and a tap within 5 ps of the aim is kept.
set lead $::env(SRAM_CLOCK_LEAD)
set wire_ps_per_um2 0.0017
foreach term $sram_pins buffer $sram_buffers {
  set inst [$term getInst]
  set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
  set input [$buffer findITerm A]
  set target [expr {[feeding_arrival $inst] - $lead}]
  lassign [$input getAvgXY] found buffer_x buffer_y
  set behind 25.0
  set tried {}
  set best ""
  for {set try 0} {$try < 8} {incr try} {
    set pick ""
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net in $tried} {
        continue
      }
      set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]
      set wire [expr {$wire_ps_per_um2 * $distance * $distance}]
      set miss [expr {abs($arrival + $wire + $behind - $target)}]
      if {$pick eq "" || $miss < [lindex $pick 0]} {
        set pick [list $miss $net $arrival $wire]
      }
    }
    lassign $pick estimate net arrival wire
    lappend tried $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set got [get_property $pin arrival_min_rise]
    set behind [expr {$got - $arrival - $wire}]
    set miss [expr {abs($got - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
    if {$miss <= 5} {
      break
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
}
estimate_parasitics -placement

# Measure the clock lead that each SRAM got
set leads {}
foreach term $sram_pins buffer $sram_buffers {
  set inst [$term getInst]
  set arrival [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] arrival_min_rise]
  set gap [expr {[feeding_arrival $inst] - $arrival}]
  lappend leads $gap
  puts [format "cts: %s leads its registers by %.1f ps from %s" [$inst getName] $gap [[[$buffer findITerm A] getNet] getName]]
}
set leads [lsort -real $leads]
puts [format "cts: SRAM clock lead %.1f to %.1f ps at FF, aimed at %s" [lindex $leads 0] [lindex $leads end] $lead]
if {[lindex $leads 0] < 0} {
  error "cts: an SRAM is clocked after the registers that feed it"
}

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log first]} {
  error "constraints: $first"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners with the delay cells freed
repair_timing -setup -skip_remap -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose

set cells_legal 1
source flow/checks.tcl
source flow/density.tcl

# Timing with the trees
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 1 -digits 1
report_checks -path_delay min -scenes slow -format end -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source scripts/clock_report.tcl

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
