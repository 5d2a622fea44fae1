# Scan chain order by clock leaf

# The chains were stitched by location before the tree existed, so a link
# often joins flip-flops on two leaves of the tree that are tens of
# picoseconds apart, and each such link needs hold cells. Each chain keeps
# its flip-flops and its last one, but flip-flops on one leaf net now follow
# each other, and the leaves come in the order of the old chain.

# Follow a net through buffers and inverter pairs to the scan input that it feeds
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_record [open $out/scan_chains.txt w]
set relinked 0
set removed 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {

  # Trace the chain from its scan input, after the port's buffer, to its scan output
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach term [$scan_in_net getITerms] {
    if {[[$term getInst] isDoNotTouch]} {
      set scan_in_net [[[$term getInst] findITerm Y] getNet]
    }
  }
  set members {}
  set net $scan_in_net
  while {[set inst [next_scan_flop $net]] ne ""} {
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "chain_order: chain $chain does not end"
    }
  }
  if {[llength $members] < 2} {
    error "chain_order: chain $chain has [llength $members] flip-flops"
  }

  # Group by leaf net, leaves in the order of their first flip-flop
  set last [lindex $members end]
  set leaves [dict create]
  foreach inst [lrange $members 0 end-1] {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set order [concat {*}[dict values $leaves] [list $last]]

  # Take the old links apart, with the buffers and inverters that fed them
  # alone, but for port buffers
  foreach inst $members {
    set input [$inst findITerm SI]
    set net [$input getNet]
    $input disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || [[$driver getInst] isDoNotTouch]
          || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set feed [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $feed
      incr removed
    }
  }

  # Link the new order
  set net $scan_in_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  incr relinked [llength $order]
  puts $chain_record "chain $chain [llength $order] [dict size $leaves] leaves [join [lmap inst $order {$inst getName}] { }]"
  puts "chain_order: chain $chain, [llength $order] flip-flops on [dict size $leaves] leaves"
}
close $chain_record
puts "chain_order: $relinked flip-flops relinked, $removed chain buffers removed"
