# Worst setup slack of one unit

source flow/open.tcl
set unit $::env(UNIT)
estimate_parasitics -placement

# Find the unit's cells by their flat names
set cells [get_cells -quiet "$unit.*"]
if {[llength $cells] == 0} {
  error "unit_slack: no cell under $unit"
}
puts "unit_slack: $unit holds [llength $cells] cells"

# Report the worst path out of the unit's registers and into them
foreach direction {-from -to} label {from into} {
  set paths [find_timing_paths $direction $cells -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "unit_slack: no timed path $label $unit"
  }
  set path [lindex $paths 0]
  puts [format "unit_slack: %s %s %.1f ps, %s -> %s" $label $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
