# B1 placement of the patched cells

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set fast_corner 1
set ::clock_tree_built 1
source flow/open.tcl
source flow/extracted.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Read the cells that the patch added
set record [open $::env(B1_PATCH_DIR)/cells_added.txt]
set added [split [string trim [read $record]] \n]
close $record
set changed [dict create]
foreach name $added {
  dict set changed $name 1
}
puts "b1: [llength $added] cells from the patch to place"

# Legalize only the named cells, with every other cell locked, and take the
# wires off the nets of each cell that moved
proc place_changed {changed} {
  global block
  set locked {}
  set before [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    lappend moved $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $moved
}

# Take out the fill, which the routing stage puts back, and place the new
# cells among the held ones
remove_fillers
set moved [place_changed $changed]
foreach name $moved {
  if {![dict exists $changed $name]} {
    error "b1: $name moved in legalization, but it was held"
  }
}
puts "b1: [llength $moved] cells placed, none of B0's moved"

# Repair the clock pins of the patched block, where the clock repair hook
# is present. It legalizes what it adds or resizes and leaves those cells in
# b1_clock_changed and the nets whose pins it changed in b1_clock_nets, all
# of which lose their wires here.
proc take_wires {instances nets} {
  global block
  set count 0
  foreach name $instances {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set ::b1_clock_changed {}
set ::b1_clock_nets {}
if {[file exists flow/b1_clock.tcl]} {
  source flow/b1_clock.tcl
  puts "b1: clock repair changed [llength $::b1_clock_changed] cells, wires of [take_wires $::b1_clock_changed $::b1_clock_nets] nets removed"
} else {
  puts "b1: no clock repair hook, clock pins left as the patch made them"
}
set record [open $out/clock_changed.txt w]
puts $record [join $::b1_clock_changed \n]
close $record

write_db $out/$design.odb
write_def $out/$design.def
