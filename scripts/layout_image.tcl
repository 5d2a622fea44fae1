# Layout picture
#
# This script generates doc/layout.png, the picture in the README: the final
# DEF with its SRAMs, the placement density of the standard cells as a heat
# map and the clock trees, without supply nets, signal wires or fill.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide what would cover the floorplan at this size
set options {}
foreach control {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Reset" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]

save_image -width $::env(LAYOUT_IMAGE_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
