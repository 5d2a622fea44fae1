# Floorplan

set design $::env(DESIGN)
set out $::env(STAGE_DIR)

# Read technology, cells, SRAMs and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# Measure standard-cell and SRAM area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# Size the core for the starting utilization at the set aspect
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    set site_master $site
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $sites * $site_width}]
set core_top [expr {$margin + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $::env(TRACKS)
set core [$block getCoreArea]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $rows $sites]

# Write the facts for the macro plan
set facts [open $out/macro_facts.json w]
puts $facts "\{\"dbu\": $dbu, \"core\": \[[$core xMin], [$core yMin], [$core xMax], [$core yMax]\],"
puts $facts " \"macros\": \["
set entries {}
foreach inst $macros {
  set master [$inst getMaster]
  lappend entries "  \{\"name\": \"[$inst getName]\", \"master\": \"[$master getName]\", \"width\": [$master getWidth], \"height\": [$master getHeight]\}"
}
puts $facts [join $entries ",\n"]
puts $facts "\]\}"
close $facts

# Place the SRAMs by the plan
exec python3 flow/macro_plan.py $out/macro_facts.json $out/macro_plan.tcl $out/macro_plan.json >@ stdout
source $out/macro_plan.tcl

# Reserve every third M7 strip for the top level's buses
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set strips $::env(M7_STRIPS)
set strip_width [expr {[$die dx] / $strips}]
for {set strip 2} {$strip < $strips} {incr strip 3} {
  set left [expr {[$die xMin] + $strip * $strip_width}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] [expr {$left + $strip_width}] [$die yMax]
}
puts "floorplan: [expr {$strips / 3}] of $strips M7 strips reserved"

write_db $out/$design.odb
write_def $out/$design.def
