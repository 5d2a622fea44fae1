# Stage checks

# Every endpoint constrained, every input and output with a delay
with_output_to_variable setup_log {
  check_setup -verbose
}
puts -nonewline $setup_log

# Once port delays name a reference pin on the tree, the layout tool lists
# input ports that drive nothing as unconstrained endpoints. Such a port has
# no path to constrain, so it is taken off the list, and any other entry stops
# the stage.
if {[regexp {Warning: There are [0-9]+ unconstrained endpoints\.\n((?:  [^\n]*\n?)*)} $setup_log section names]} {
  set others {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT" || [llength [[$port getNet] getITerms]]} {
      lappend others $name
    }
  }
  if {![llength $others]} {
    set setup_log [string map [list $section {}] $setup_log]
  }
}
if {[regexp {Warning: [^\n]*} $setup_log first]} {
  error "checks: $first"
}

# SRAMs inside the core, apart, fixed, and in R0 or MY only
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "[$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      break
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Every supply pin on a supply net of its kind
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
    }
  }
}
# Before legalization the cells do not sit on the rails, so only the grid
# itself is checked then.
set grid_options [expr {$cells_legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {with_output_to_variable grid_log { check_power_grid -net $net {*}$grid_options }} message]} {
    lappend problems "$net grid: $message"
    continue
  }
  puts -nonewline $grid_log
  if {![regexp {All shapes on net [A-Z]+ are connected} $grid_log]} {
    lappend problems "$net grid is broken"
  }
}
if {[llength $problems]} {
  error "checks: [llength $problems] problems: [join [lrange $problems 0 9] {; }]"
}
puts "checks: constraints, [llength $macros] SRAMs and supplies clean"
