# Scan stitching by location

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set term [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Registers that start the fan-in cone of a pin, a few gates deep
proc cone_registers {term depth} {
  set found {}
  set net [$term getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[cone_registers $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Sort the scan flip-flops into clock domains
set domain [dict create]
array unset root
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "stitch: no clock port behind [$inst getName]"
  }
  set root($inst) $clock
  dict lappend domain $clock $inst
}
dict for {clock members} $domain {
  puts "stitch: $clock clocks [llength $members] scan flip-flops"
}

# Mark flip-flops fed from another domain, which must not end a chain
array unset crossing
foreach inst [array names root] {
  foreach source [cone_registers [$inst findITerm D] 4] {
    set source_clock ""
    if {[info exists root($source)]} {
      set source_clock $root($source)
    } elseif {![[$source getMaster] isBlock]} {
      set source_clock [clock_root [$source findITerm CLK]]
    }
    if {$source_clock ne "" && $source_clock ne $root($inst)} {
      set crossing($inst) 1
    }
  }
}
puts "stitch: [array size crossing] flip-flops take data from another domain"

# Order a set of flip-flops down the west half of their band and up the east half
set row_pitch [expr {10 * $dbu}]
proc snake {members row_pitch} {
  set placed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] downward {1 0} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {[lindex $item 2] / $row_pitch}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set line [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set line [lreverse $line]
      }
      set flip [expr {!$flip}]
      foreach item $line {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# Split the core domain into bands by x, the fabric domain stays whole
if {[lsort [dict keys $domain]] ne {core_clk fabric_clk}} {
  error "stitch: expected the core and fabric domains, found [dict keys $domain]"
}
set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]
set core_members {}
foreach inst [dict get $domain core_clk] {
  lappend core_members [list $inst [lindex [$inst getLocation] 0]]
}
set core_members [lsort -integer -index 1 $core_members]
set per_chain [expr {int(ceil(double([llength $core_members]) / $core_chains))}]
set chain_lists {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lmap item [lrange $core_members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $item 0}]
  lappend chain_lists [snake $band $row_pitch]
}
lappend chain_lists [snake [dict get $domain fabric_clk] $row_pitch]

# Wire each chain from its scan input to its scan output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set record [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]

  # Keep a flip-flop fed from another domain off the end of the chain
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0 && [info exists crossing([lindex $members $index])]} {incr index -1} {}
  if {$index < 0} {
    error "stitch: chain $chain has no flip-flop that may end it"
  }
  if {$index != $last} {
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]
  }

  # Scan input to the first flip-flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Last flip-flop to the scan output, through a buffer in place of the tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      odb::dbInst_destroy [$pin getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $members end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock $root([lindex $members 0])
  puts $record "chain $chain $clock [llength $members] [join [lmap inst $members {$inst getName}] { }]"
  puts "stitch: chain $chain on $clock, [llength $members] flip-flops"
}
close $record
global_connect

# Buffer the scan enable and the new chain nets along with every other net
# over its slew, load or fanout limit. The scan enable is held by case
# analysis, which repair passes over unless told.
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_design -case_ports
set scan_enable_loads [llength [[$block findNet scan_en] getITerms]]
puts "stitch: scan_en drives $scan_enable_loads pins after buffering"
if {$scan_enable_loads > 64} {
  error "stitch: scan_en was left unbuffered"
}

set cells_legal 0
source flow/checks.tcl

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
