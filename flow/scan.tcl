# Scan flip-flop swap

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/libraries.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The kit has no scan replacement, so each plain flip-flop is rebuilt as the
# scan flip-flop of the same drive and flavour. SDFH has only QN, like DFFHQN,
# so the stored value keeps its sense. Flip-flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay as they are.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
    if {[string match DFF* [$master getName]] || [string match ASYNC* [$master getName]]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for [$master getName]"
  }

  # Note the connections, then rebuild under the same name
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    dict set nets [[$term getMTerm] getName] [$term getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped, $kept kept without scan"

write_db $out/$design.odb
write_def $out/$design.def
