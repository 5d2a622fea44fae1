# Abstract of the block

set design $::env(DESIGN)
set work $::env(VIEW_DIR)/work
file mkdir $work
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $work/${design}_bloated.lef

# List the M7 strips that the top level keeps, for the abstract to open
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend strips "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
  }
}
set facts [open $work/reserved_m7.json w]
puts $facts "\{\"dbu\": $dbu, \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
puts $facts " \"strips\": \[[join $strips {, }]\]\}"
close $facts
puts "views: abstract written, [llength $strips] reserved M7 strips"
