# Placement density picture

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide wires, fill and names, and lay the density map over the cells
set options {}
foreach control {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Reset" "Instances/Physical/Fill cell" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]

save_image -width $::env(DENSITY_IMAGE_WIDTH) {*}$options $::env(DENSITY_IMAGE)
puts "density_image: wrote $::env(DENSITY_IMAGE)"
