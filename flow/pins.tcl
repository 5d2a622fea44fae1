# Pin placement

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/libraries.tcl
read_db $::env(INPUT_DB)

# Write the ports and the die for the pin plan
set block [ord::get_db_block]
set die [$block getDieArea]
set facts [open $out/pin_facts.json w]
puts $facts "\{\"dbu\": [$block getDbUnitsPerMicron], \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
set entries {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend entries "\{\"name\": \"[$term getName]\", \"direction\": \"[$term getIoType]\"\}"
}
puts $facts " \"ports\": \[\n  [join $entries ",\n  "]\n \]\}"
close $facts

# Place every signal pin by the plan
exec python3 flow/pin_plan.py $out/pin_facts.json $out/pin_plan.tcl $out/pin_plan.json >@ stdout
source $out/pin_plan.tcl

set unplaced 0
foreach term [$block getBTerms] {
  set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
  if {!$supply && [$term getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports left unplaced"
}
puts "pins: [llength $entries] placed"

write_db $out/$design.odb
write_def $out/$design.def
