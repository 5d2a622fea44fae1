# B1 patch on B0's routed block

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl
set db [ord::get_db]

# Compare the patched netlist with A0's and write the edits
exec python3 flow/b1_patch.py --a0 $::env(A0_NETLIST) --b1 $::env(B1_NETLIST) --b0 $::env(B0_NETLIST) \
  --top $design --lef {*}$::env(CELL_LEFS) {*}$::env(SRAM_LEFS) --lib {*}$::env(LIBS_SLOW) \
  --plan $out/plan.tcl --report $out/patch.txt >@ stdout 2>@ stderr
source $out/plan.tcl

# Nets whose pins change lose their wires, and their drivers are swept
# afterwards if nothing reads them any more
set touched [dict create]
set sweep {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
# Port buffers are held with dont_touch, which is lifted for the move alone
proc move_pin {iterm net} {
  global sweep
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    lappend sweep [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}
# The database escapes the brackets of names that the netlist writes as
# escaped identifiers, but not those of bus ports
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plan_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match b1_net_* $name]} {
    error "b1: net $name of the plan is not in B0"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "b1: no cell $name"
  }
  return $inst
}
proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Note B0's cells, so that new ones are told apart
set b0_cells [dict create]
foreach inst [$block getInsts] {
  dict set b0_cells [$inst getName] [[$inst getMaster] getName]
}

# Remove the registers that the patch drops, closing their scan chains: the
# next flip-flop's scan input, or the chain's scan-out buffer, takes the
# removed one's scan input
set removed_cells {}
foreach name $b1_removed_registers {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      move_pin $iterm $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch $net
      lappend sweep [$net getName]
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}
puts "b1: [llength $b1_removed_registers] registers removed"

foreach {before after} $b1_renamed_registers {
  [find_inst $before] rename [db_name $after]
}
puts "b1: [expr {[llength $b1_renamed_registers] / 2}] registers renamed"

# Add the new registers and logic cells
set new_cells {}
foreach {name master output} $b1_new_registers {
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "b1: cannot create $name of $master"
  }
  [$inst findITerm QN] connect [plan_net $output]
  lappend new_cells $inst
}
foreach {name master pins} $b1_new_cells {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "b1: no master $master for $name"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin net_name} $pins {
    set net [plan_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}
puts "b1: [expr {[llength $b1_new_registers] / 3}] registers and [expr {[llength $b1_new_cells] / 3}] logic cells added"

# Connect the changed endpoints to their new logic
foreach {kind target pin net_name} $b1_connections {
  set net [plan_net $net_name]
  if {$kind eq "port"} {
    set port [$block findBTerm $target]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "b1: output $target has no port buffer"
    }
    move_pin [$driver findITerm A] $net
  } else {
    move_pin [[find_inst $target] findITerm $pin] $net
  }
}
puts "b1: [expr {[llength $b1_connections] / 4}] endpoint pins connected to the patched logic"

# Start each new cell at the middle of the placed drivers of its inputs and
# loads of its outputs, over a few rounds, so that chains of new cells spread
# between their ends. A wide net's other loads do not pull a reader away.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return ""
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
          continue
        }
        set place [pin_place $other]
        if {$place ne ""} {
          set sx [expr {$sx + [lindex $place 0]}]
          set sy [expr {$sy + [lindex $place 1]}]
          incr count
        }
      }
    }
    if {$count} {
      set master [$inst getMaster]
      $inst setLocation [expr {int($sx / $count) - [$master getWidth] / 2}] [expr {int($sy / $count) - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "b1: [$inst getName] connects to no placed cell"
  }
}

# Clock tree leaves below a port or clock gate output: nets that clock scan
# flip-flops after an even number of inverters, below further clock gates
# too where asked
proc clock_leaves {source {through_gates 0}} {
  global block
  lassign $source kind name
  if {$kind eq "port"} {
    set start [[$block findBTerm $name] getNet]
  } else {
    set start [[[find_inst $name] findITerm GCLK] getNet]
  }
  set leaves {}
  set stack [list [list $start 0]]
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_flop 1
      } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
        lappend stack [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend stack [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend stack [list [[$inst findITerm GCLK] getNet] $inverted]
      }
    }
    if {$clocks_flop && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nearest of some nets, by their driver's place
proc nearest_net {nets inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "b1: no net to connect [$inst getName] to"
  }
  return $best
}

# Clock each new or moved clock pin from the nearest leaf of its clock's tree
set clock_nets [dict create]
foreach {kind target pin source} $b1_clock_pins {
  if {![dict exists $clock_nets $source]} {
    dict set clock_nets $source [clock_leaves $source]
  }
  set inst [find_inst $target]
  set net [nearest_net [dict get $clock_nets $source] $inst]
  move_pin [$inst findITerm $pin] $net
  $net setSigType CLOCK
  puts "b1: [$inst getName]/$pin clocked from [$net getName] of $source"
}

# Scan flip-flops of each clock domain that feed the next flip-flop of a chain
proc chain_links {port} {
  set links {}
  foreach leaf [clock_leaves [list port $port] 1] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        foreach next [[[$inst findITerm QN] getNet] getITerms] {
          if {[[$next getMTerm] getName] eq "SI" && [is_flop [$next getInst]]} {
            lappend links [list $inst $next]
          }
        }
      }
    }
  }
  return $links
}

# Clock domain of a flip-flop, by the port at the root of its clock
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    set iterm [[$driver getInst] findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return ""
}

# Link each new flip-flop into the chain of its domain after the nearest
# flip-flop that is not the last of its chain, and take its scan enable from
# that flip-flop's. The chains' ends stay as they were.
set links [dict create]
foreach inst $new_cells {
  if {![is_flop $inst]} {
    continue
  }
  set port [clock_port $inst]
  if {$port eq ""} {
    error "b1: no clock port behind [$inst getName]"
  }
  if {![dict exists $links $port]} {
    dict set links $port [chain_links $port]
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach link [dict get $links $port] {
    lassign [[lindex $link 0] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "b1: no chain of $port for [$inst getName]"
  }
  lassign $best previous next
  move_pin [$inst findITerm SI] [[$previous findITerm QN] getNet]
  move_pin $next [[$inst findITerm QN] getNet]
  move_pin [$inst findITerm SE] [[$previous findITerm SE] getNet]
  set others [lsearch -all -inline -not -exact [dict get $links $port] $best]
  dict set links $port [concat $others [list [list $previous [$inst findITerm SI]] [list $inst $next]]]
  puts "b1: [$inst getName] linked into the $port chain after [$previous getName]"
}

# Sweep the logic that nothing reads any more, from the nets that lost a pin
proc is_read {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept 0
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [is_read $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_read [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] in {SIGNAL CLOCK}} {
        touch $input
        lappend sweep [$input getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "b1: $swept cells swept that nothing reads"

# Take the wires off every net whose pins changed, to be routed again
set unrouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "b1: [dict size $touched] nets changed, wires of $unrouted removed"
global_connect

# Record the cells added and removed for the next stages and the sign-off
set record [open $out/cells_added.txt w]
foreach inst $new_cells {
  puts $record [$inst getName]
}
close $record
set record [open $out/cells_removed.txt w]
foreach name $removed_cells {
  if {[dict exists $b0_cells $name]} {
    puts $record $name
  }
}
close $record
set record [open $out/nets_changed.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record
puts "b1: [llength $new_cells] cells added, [llength $removed_cells] removed"

write_db $out/$design.odb
write_def $out/$design.def
