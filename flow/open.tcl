# Open the previous stage

source flow/libraries.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Read the constraints. Any warning here means that a constraint names
# something that does not exist, so the stage stops. With the fast corner the
# first timing also warns of four RVT XOR and XNOR arcs whose FF view lacks a
# group of the SS view (STA-1122), which is a fact of the kit, not of the SDC.
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
puts -nonewline $sdc_log
regsub -all {\[WARNING STA-1122\][^\n]*\n?} $sdc_log {} sdc_log
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log first]} {
  error "constraints: $first"
}
source $::env(SETRC)
