# B1 clock pin repair

set block [ord::get_db_block]
set db [ord::get_db]
set ::b1_dbu [$block getDbUnitsPerMicron]
set ::b1_dir $::env(STAGE_DIR)
set ::b1_reach $::env(B1_CLOCK_REACH)
set ::b1_group $::env(B1_CLOCK_GROUP)
set clock_aim $::env(B1_CLOCK_SLEW)
set estimate_aim $::env(B1_CLOCK_SLEW_ESTIMATED)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set ::b1_clock_changed {}
unset -nocomplain ::b1_factors

# Kind of a sink on a clock net
proc b1_sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    return buffer
  }
  return register
}

# Clock nets from the clock ports down through buffers and clock gates
proc b1_clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen [dict create]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [b1_sink_kind $iterm] in {gate buffer}} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Driver of a net, or NULL for a port
proc b1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Place of a pin in um
proc b1_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::b1_dbu}] [expr {double($y) / $::b1_dbu}]]
}

# Parasitics of the clock wires. Routed nets are extracted. A net without
# wires, one whose wires miss a pin and one that this repair changed take
# the placement estimate, which a filtered copy of the estimate's SPEF
# hands to the timer after the extraction. The first call also notes, for
# each routed net, how much slower it reads routed than estimated: nets by
# the north edge, where the router detours, read up to twice their
# estimate. An estimated net is judged by its slew times the square of that
# factor, since the slew of a long wire grows with the square of its
# length: with the factor alone, a gate's net by the north edge estimated
# under 50 ps read 69.8 ps routed.
proc b1_time_clock_wires {changed_nets} {
  set out $::b1_dir
  set block [ord::get_db_block]
  set estimated [dict create]
  foreach name $changed_nets {
    dict set estimated $name 1
  }
  foreach net [b1_clock_nets] {
    if {[$net getWire] eq "NULL"} {
      dict set estimated [$net getName] 1
    }
  }
  estimate_parasitics -placement -spef_file $out/b1_clock_estimate.spef
  set first [expr {![info exists ::b1_factors]}]
  if {$first} {
    set placed [b1_net_worst]
  }
  with_output_to_variable extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
  foreach {line name} [regexp -all -inline -line {RCX-0570\] Net (\S+) is open} $extraction] {
    dict set estimated $name 1
  }
  if {[regexp {RCX-0570[^\n]*message limit} $extraction]} {
    puts "b1 clock: the extraction stopped listing open nets, so some may keep partial wires"
  }
  set files [glob -nocomplain $out/b1_clock_estimate*.spef]
  if {[dict size $estimated] && [llength $files]} {
    set source [open [lindex [lsort $files] 0] r]
    set patch [open $out/b1_clock_patch.spef w]
    set names [dict create]
    set keep 1
    set in_map 0
    set in_nets 0
    while {[gets $source line] >= 0} {
      if {[string match "\\*D_NET *" $line]} {
        set in_map 0
        set in_nets 1
        set index [lindex [split $line] 1]
        set keep [expr {[dict exists $names $index] && [dict exists $estimated [dict get $names $index]]}]
      } elseif {$line eq "*NAME_MAP"} {
        set in_map 1
      } elseif {[string match "\\*PORTS*" $line]} {
        set in_map 0
      } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index [string map {\\ {}} $name]
      }
      if {$keep} {
        puts $patch $line
      }
      if {$in_nets && [string match "\\*END*" $line]} {
        set keep 0
      }
    }
    close $source
    close $patch
    read_spef $out/b1_clock_patch.spef
  }
  foreach file $files {
    file delete $file
  }

  # Note how much slower each routed net reads than its estimate
  if {$first} {
    set ::b1_factors [dict create]
    dict for {name routed} [b1_net_worst] {
      if {![dict exists $estimated $name] && [dict exists $placed $name] && [dict get $placed $name] > 10.0} {
        dict set ::b1_factors $name [expr {min(2.0, max(1.0, $routed / [dict get $placed $name]))}]
      }
    }
  }
  return [dict keys $estimated]
}

# Worst slew of each clock net's pins
proc b1_net_worst {} {
  set worst [dict create]
  foreach entry [b1_clock_slews] {
    lassign $entry iterm net slew
    if {![dict exists $worst [$net getName]]} {
      dict set worst [$net getName] $slew
    }
  }
  return $worst
}

# Routed over estimated slew of a net, or 1
proc b1_factor {name} {
  if {[dict exists $::b1_factors $name]} {
    return [dict get $::b1_factors $name]
  }
  return 1.0
}

# Slowest corner's slew at every clock pin: a list of {iterm net slew}
proc b1_clock_slews {} {
  set slews {}
  foreach net [b1_clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew eq ""} {
          set slew 0.0
        }
        lappend slews [list $iterm $net $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $slews]
}

# Note a changed cell and the nets on its pins
proc b1_note_change {inst} {
  if {[$inst getName] ni $::b1_clock_changed} {
    lappend ::b1_clock_changed [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::b1_changed_nets [$net getName] 1
    }
  }
}

# Next stronger master for a driver: the clock tree's buffers in order, and
# the strongest clock gate of its own Vt
proc b1_stronger {master} {
  set name [$master getName]
  set buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
  set index [lsearch -exact $buffers $name]
  if {$index >= 0 && $index < [llength $buffers] - 1} {
    return [lindex $buffers [expr {$index + 1}]]
  }
  if {[regexp {^ICGx[0-9A-Za-z]+(_ASAP7_75t_[A-Z]+)$} $name -> vt] && $name ne "ICGx8DC$vt"} {
    return "ICGx8DC$vt"
  }
  return ""
}

# Group far sinks by place: the farthest sink left takes every other far
# sink within B1_CLOCK_GROUP of it
proc b1_far_groups {far} {
  set far [lsort -real -decreasing -index 3 $far]
  set groups {}
  while {[llength $far]} {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $sx) + abs($y - $sy) <= $::b1_group} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set far $rest
  }
  return $groups
}

# Centre a cell on a point in um; detailed placement legalizes it
proc b1_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $::b1_dbu) - [$master getWidth] / 2}] [expr {int($y * $::b1_dbu) - [$master getHeight] / 2}]
}

# Repair in rounds. Each round times the clock pins, and each net with a
# register, clock gate or SRAM clock pin over the aim gets the least change
# that serves:
#
# - a stronger driver, while there is one;
# - then, where the strongest driver leaves slow pins, each group of slow
#   pins beyond the reach gets a buffer of its own halfway between the
#   driver and the group. If no slow pin is that far, the farther half
#   of the slow pins takes one, which takes load off a crowded leaf. Beside a
#   buffer that is a new one of its master on the same input net, so that
#   the group keeps its depth in the tree: a new level behind
#   clkbuf_leaf_4_core_clk put the registers of the reorder return gate
#   25 ps later, and hold on the memory read inputs into them at FF fell
#   to -9.7 ps. Behind a clock gate it is a new level. Splitting so
#   when buffer inputs were judged too put port registers 70.3 ps from the
#   mean, since every split lengthened the net above it.
#
# A net whose only slow pins are buffer inputs inside the tree, which the
# verdict does not judge, gets no more than a stronger driver in place, and
# that only with B1_CLOCK_BUFFER_INPUTS set to upsize.
set ::b1_changed_nets [dict create]
set added 0
set buffers 0
set upsized 0
set repeater [$db findMaster $::env(B1_CLOCK_BUFFER)]
for {set round 1} {$round <= $::env(B1_CLOCK_ROUNDS) + 1} {incr round} {
  set estimated [dict create]
  foreach name [b1_time_clock_wires [dict keys $::b1_changed_nets]] {
    dict set estimated $name 1
  }
  set slews [b1_clock_slews]
  set slow_nets [dict create]
  set buffer_nets [dict create]
  set pin_slews [dict create]
  set aims [dict create]
  foreach entry $slews {
    lassign $entry iterm net slew
    set aim $clock_aim
    if {[dict exists $estimated [$net getName]]} {
      set aim $estimate_aim
      set slew [expr {$slew * [b1_factor [$net getName]] ** 2}]
    }
    dict set pin_slews $iterm $slew
    dict set aims [$net getName] $aim
    if {$slew <= $aim} {
      continue
    }
    if {[b1_sink_kind $iterm] ne "buffer"} {
      if {![dict exists $slow_nets [$net getName]]} {
        dict set slow_nets [$net getName] $slew
      }
    } elseif {![dict exists $buffer_nets [$net getName]]} {
      dict set buffer_nets [$net getName] $slew
    }
  }
  set worst 0.0
  foreach entry $slews {
    lassign $entry iterm net slew
    if {[b1_sink_kind $iterm] ne "buffer"} {
      set worst $slew
      break
    }
  }
  puts [format "b1 clock: round %d, %d clock pins, worst register, gate or SRAM pin %.1f ps at the slow corner on %s/%s, %d nets over %s ps extracted or %s ps estimated, %d more with slow buffer inputs, %d nets estimated" \
    $round [llength $slews] $worst [[$iterm getInst] getName] [[$iterm getMTerm] getName] [dict size $slow_nets] \
    $clock_aim $estimate_aim [dict size $buffer_nets] [dict size $estimated]]
  if {$round > $::env(B1_CLOCK_ROUNDS)} {
    break
  }

  # Upsize, in place, the driver of a net whose slow pins are buffer inputs
  # alone, where B1_CLOCK_BUFFER_INPUTS asks for it
  set cheap 0
  dict for {name slew} $buffer_nets {
    if {[dict exists $slow_nets $name] || $::env(B1_CLOCK_BUFFER_INPUTS) ne "upsize"} {
      continue
    }
    set driver [b1_driver [$block findNet $name]]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set stronger [b1_stronger [$inst getMaster]]
    if {$stronger ne ""} {
      puts [format "b1 clock: %s, buffer inputs at %.1f ps, driver %s from %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName] $stronger]
      $inst swapMaster [$db findMaster $stronger]
      b1_note_change $inst
      incr upsized
      incr cheap
    }
  }
  if {![dict size $slow_nets] && !$cheap} {
    break
  }

  dict for {name slew} $slow_nets {
    set net [$block findNet $name]
    set aim [dict get $aims $name]
    set driver [b1_driver $net]
    if {$driver eq "NULL"} {
      puts "b1 clock: $name is driven by a port and stays"
      continue
    }
    lassign [b1_place $driver] x0 y0
    set slow_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $pin_slews $iterm] && [dict get $pin_slews $iterm] > $aim
          && [b1_sink_kind $iterm] ne "buffer"} {
        lassign [b1_place $iterm] x y
        lappend slow_pins [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
      }
    }
    set far {}
    foreach pin $slow_pins {
      if {[lindex $pin 3] > $::b1_reach} {
        lappend far $pin
      }
    }
    set inst [$driver getInst]
    set stronger [b1_stronger [$inst getMaster]]

    # Split the load where the strongest driver leaves near pins slow
    # A cluster of clock gates within a few microns of its leaf buffer
    # read 73.8 ps at SS behind the strongest buffer, so distance alone
    # does not find every slow pin. The farther half of the slow pins
    # moves, so that the net keeps sinks and a wire.
    if {![llength $far] && $stronger eq ""} {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      set half [expr {([llength $slow_pins] + 1) / 2}]
      if {$sinks > $half} {
        set far [lrange [lsort -real -decreasing -index 3 $slow_pins] 0 [expr {$half - 1}]]
      }
    }

    # Upsize the driver first
    if {$stronger ne ""} {
      puts [format "b1 clock: %s, %.1f ps, driver %s from %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName] $stronger]
      $inst swapMaster [$db findMaster $stronger]
      b1_note_change $inst
      incr upsized
      continue
    }
    if {![llength $far]} {
      puts [format "b1 clock: %s, %.1f ps, has no far slow pin and its driver %s is the strongest" $name $slew [[$inst getMaster] getName]]
      continue
    }

    # Buffer each group of far slow pins halfway from the driver. A
    # buffer's pins go to a new buffer of its master on its own input net,
    # so that they keep their depth in the tree; a clock gate's go to a new
    # buffer behind it.
    set input_net NULL
    set master $repeater
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
          set master [$inst getMaster]
        }
      }
    }
    foreach group [b1_far_groups $far] {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      while {[$block findInst "b1_clock_buffer_$added"] ne "NULL"} {
        incr added
      }
      set buffer_name "b1_clock_buffer_$added"
      incr buffers
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
      $buffer_net setSigType CLOCK
      dict set ::b1_factors [$buffer_net getName] [b1_factor $name]
      if {$input_net ne "NULL"} {
        [$buffer findITerm A] connect $input_net
      } else {
        [$buffer findITerm A] connect $net
      }
      [$buffer findITerm Y] connect $buffer_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      b1_centre $buffer [expr {($x0 + $cx) / 2}] [expr {($y0 + $cy) / 2}]
      $buffer setPlacementStatus PLACED
      b1_note_change $buffer
      puts [format "b1 clock: %s, %.1f ps, %s (%s on %s) takes %d slow pins %.1f um from the driver" \
        $name $slew $buffer_name [$master getName] [[[$buffer findITerm A] getNet] getName] \
        [llength $group] [expr {abs($cx - $x0) + abs($cy - $y0)}]]
    }
  }
  global_connect

  # Legalize the new and resized cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $::b1_clock_changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach name $::b1_clock_changed {
    dict set before $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0.0
  dict for {name location} $before {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set farthest [expr {max($farthest, double(abs($x1 - $x0) + abs($y1 - $y0)) / $::b1_dbu)}]
  }
  puts [format "b1 clock: round %d legalized, cells moved up to %.1f um" $round $farthest]
}
check_placement -verbose

# Print the pins still over the aim
set left 0
foreach entry $slews {
  lassign $entry iterm net slew
  set slew [dict get $pin_slews $iterm]
  if {$slew > [dict get $aims [$net getName]] && [b1_sink_kind $iterm] ne "buffer"} {
    incr left
    puts [format "b1 clock: %s/%s on %s still at %.1f ps at the slow corner" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $slew]
  }
}
set ::b1_clock_nets [dict keys $::b1_changed_nets]
puts "b1 clock: $buffers buffers added, $upsized drivers upsized, [llength $::b1_clock_changed] cells changed,\
  [llength $::b1_clock_nets] nets to route again, $left register, gate or SRAM clock pins over the aim"

# Check the port registers against their bound of the mean clock arrival
set out $::b1_dir
source scripts/clock_report.tcl
source flow/port_check.tcl
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set port_misses [port_register_misses $out/clocks.rpt $periods {slow fast}]
if {[llength $port_misses]} {
  error "b1 clock: port registers too far from the mean clock arrival: [join $port_misses {, }]"
}
puts "b1 clock: port registers of both clocks within their bound of the mean arrival at both corners"
