# B1 clock pin report

set design $::env(DESIGN)
set out $::env(REPORT_DIR)
set limit $::env(B1_CLOCK_PIN_LIMIT)
file mkdir $out

# Open the database at all three corners
define_corners slow typical fast
foreach corner {slow typical fast} variable {LIBS_SLOW LIBS_TYPICAL LIBS_FAST} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SETRC)
set_propagated_clock [all_clocks]

# Time on the flow's own extraction of the routed wires, as the final stage
# does, or on a SPEF of that extraction when one is given. Without
# fast_corner set, time_extracted reads the SPEF for every corner.
source flow/extracted.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  puts "clock pins: parasitics from $::env(REPORT_SPEF)"
  read_spef $::env(REPORT_SPEF)
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  puts "clock pins: extracting the routed wires"
  time_extracted $out/$design.spef
}

# Note where A0 placed each buffer
set a0_places [dict create]
set def [open $::env(A0_FINAL_DEF) r]
set in_components 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (BUF\S*) .*(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name master x y]} {
    dict set a0_places $name [list $x $y]
  }
}
close $def
puts "clock pins: [dict size $a0_places] buffers in A0's final DEF"

# Kind of a sink on a clock net
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    return buffer
  }
  if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
    return register
  }
  return other
}

# Place of a pin in um
proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Walk every clock net from the clock ports through buffers and clock gates
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    set box [$port getBBox]
    lappend pending [list [$port getNet] [get_full_name $source] "port" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set seen [dict create]
set sinks {}
set nets {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net driver master x0 y0
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set fanout 0
  set reach 0.0
  set farthest ""
  set moved_leaves 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [sink_kind $iterm]
    set pin [sta::db_to_sta_pin $iterm]
    lassign [pin_place $iterm] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance >= $reach} {
      set reach $distance
      set farthest [get_full_name $pin]
    }
    incr fanout
    lappend sinks [list $pin $kind [$net getName]]
    if {$kind in {gate buffer}} {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [get_full_name [sta::db_to_sta_inst $inst]] [[$inst getMaster] getName] {*}[pin_place $output]]
      }
    }
    if {$kind eq "buffer"} {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $a0_places $name] || [dict get $a0_places $name] ne [$inst getLocation]} {
        set leaf 1
        foreach next [[[$inst getFirstOutput] getNet] getITerms] {
          if {[$next isInputSignal] && [sink_kind $next] ni {register gate}} {
            set leaf 0
          }
        }
        incr moved_leaves $leaf
      }
    }
  }
  lappend nets [list [$net getName] $driver $master $fanout $reach $farthest $moved_leaves]
}
puts "clock pins: [llength $nets] clock nets, [llength $sinks] clock pins"

# Slew at each corner, the greater of rise and fall
proc pin_slew {pin corner} {
  with_output_to_variable text {
    report_slews -scenes $corner -digits 2 $pin
  }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "clock pins: no slew at [get_full_name $pin] at $corner in: $text"
  }
  return [expr {max($rise, $fall)}]
}
set rows {}
set net_worst [dict create]
foreach sink $sinks {
  lassign $sink pin kind net
  set slews {}
  foreach corner {typical slow fast} {
    lappend slews [pin_slew $pin $corner]
  }
  lappend rows [list [get_full_name $pin] $kind $net {*}$slews]
  if {![dict exists $net_worst $net] || [lindex $slews 0] > [dict get $net_worst $net]} {
    dict set net_worst $net [lindex $slews 0]
  }
}
set rows [lsort -real -decreasing -index 3 $rows]

# Write the pin table, worst first at TT
set pin_report $out/b1_clock_pins.rpt
set report [open $pin_report w]
puts $report [format "%-70s %-8s %-40s %8s %8s %8s" Pin Kind Net "TT (ps)" "SS (ps)" "FF (ps)"]
foreach row $rows {
  puts $report [format "%-70s %-8s %-40s %8.2f %8.2f %8.2f" {*}$row]
}
close $report

# Write the net table, slowest first
set net_report $out/b1_clock_nets.rpt
set report [open $net_report w]
puts $report [format "%-40s %-50s %-22s %6s %10s %8s %6s  %s" Net Driver Master Fanout "Reach (um)" "TT (ps)" "Moved" "Farthest sink"]
set net_rows {}
foreach row $nets {
  lassign $row net driver master fanout reach farthest moved_leaves
  set worst [expr {[dict exists $net_worst $net] ? [dict get $net_worst $net] : 0.0}]
  lappend net_rows [list $net $driver $master $fanout $reach $worst $moved_leaves $farthest]
}
set net_rows [lsort -real -decreasing -index 5 $net_rows]
foreach row $net_rows {
  puts $report [format "%-40s %-50s %-22s %6d %10.1f %8.2f %6d  %s" {*}$row]
}
close $report

# Print the worst pin of each kind
foreach kind {register gate sram buffer other} {
  set count 0
  set worst ""
  foreach row $rows {
    if {[lindex $row 1] eq $kind} {
      if {$worst eq ""} {
        set worst $row
      }
      incr count
    }
  }
  if {$count} {
    lassign $worst pin kind net typical slow fast
    puts [format "clock pins: %d %s pins, worst %.1f ps at TT (%.1f at SS, %.1f at FF) on %s" \
      $count $kind $typical $slow $fast $pin]
  }
}

# List the nets that drive moved leaf buffers
set moved_nets 0
foreach row $net_rows {
  lassign $row net driver master fanout reach worst moved_leaves
  if {$moved_leaves} {
    incr moved_nets
    puts [format "clock pins: %s drives %d moved leaf buffers of %d sinks, %.1f ps at TT, reach %.1f um, driver %s (%s)" \
      $net $moved_leaves $fanout $worst $reach $driver $master]
  }
}
puts "clock pins: $moved_nets nets drive leaf buffers that stand elsewhere than in A0 or are new"
puts "clock pins: tables in $pin_report and $net_report"

# List the buffer inputs over the limit, which are not judged
source flow/b1_clock_check.tcl
set buffer_misses [clock_pin_misses $pin_report $limit buffer]
foreach miss [lrange $buffer_misses 0 19] {
  lassign $miss pin kind net typical
  puts [format "clock pins: buffer input %s on %s, %.1f ps at TT, not judged" $pin $net $typical]
}
puts "clock pins: [llength $buffer_misses] buffer inputs over $limit ps at TT, not judged"

# Judge the clock pins of registers, clock gates and SRAMs at TT
set misses [clock_pin_misses $pin_report $limit]
foreach miss [lrange $misses 0 19] {
  lassign $miss pin kind net typical
  puts [format "clock pins: %s (%s) on %s, %.1f ps at TT" $pin $kind $net $typical]
}
set judged {}
foreach row $rows {
  if {[lindex $row 1] ne "buffer"} {
    lappend judged $row
  }
}
lassign [lindex $judged 0] pin kind net typical
if {[llength $misses]} {
  puts [format "CLOCK PINS FAIL: %d of %d register, clock gate and SRAM clock pins over %s ps at TT, worst %.1f ps on %s (%s)" \
    [llength $misses] [llength $judged] $limit $typical $pin $kind]
  error "clock pins: [llength $misses] clock pins over $limit ps at TT"
}
puts [format "CLOCK PINS PASS: %d register, clock gate and SRAM clock pins at most %.1f ps at TT on %s (%s), limit %s ps" \
  [llength $judged] $typical $pin $kind $limit]
