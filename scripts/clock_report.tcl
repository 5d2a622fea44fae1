# Clock tree report

# Open a stage's database when run on its own
if {![info exists block]} {
  set fast_corner 1
  set ::clock_tree_built 1
  source flow/open.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set out $::env(REPORT_DIR)
}
set corners {slow fast}
set report [open $out/clocks.rpt w]
puts "clocks: measuring the trees at [join $corners { and }]"

# Latency of a rising edge at a clock pin, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clocks: no rising $clock edge at [get_full_name $pin] in: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers at the other end of a timed path from or to a port. Ports held
# by case analysis and clock ports start no such path.
set port_registers {}
foreach paths [list [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
                    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 4]] {
  foreach path $paths {
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $point is_port]} {
        dict set port_registers [get_full_name [get_property $point instance]] 1
      }
    }
  }
}
puts "clocks: [dict size $port_registers] registers on port paths"

# Insertion delay, spread and port registers of each clock
puts $report [format "%-12s %-6s %9s %10s %10s %10s %10s %14s" Clock Corner Registers "Mean (ps)" "Min (ps)" "Max (ps)" "Spread" "Port registers"]
array unset measured
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property $clock_object period]
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_memory] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clocks: $clock reaches no register"
  }
  foreach corner $corners {
    set times {}
    foreach pin $pins {
      set time [latency $pin $clock $corner]
      set measured($corner,[get_full_name $pin]) $time
      lappend times $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real $times]
    set worst_port 0.0
    set port_count 0
    foreach pin $pins time $times {
      if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
        set worst_port [expr {max($worst_port, abs($time - $mean))}]
        incr port_count
      }
    }
    puts $report [format "%-12s %-6s %9d %10.1f %10.1f %10.1f %10.1f %7d %6.1f" $clock $corner [llength $pins] \
      $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $port_count $worst_port]
    puts [format "clocks: %s at %s: %d registers, insertion %.1f ps, spread %.1f ps, %d port registers within %.1f ps of the mean (limit %.1f ps)" \
      $clock $corner [llength $pins] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}] $port_count $worst_port [expr {max(30.0, 0.05 * $period)}]]
  }
}

# Lead of each SRAM clock pin over the registers that feed its inputs
puts $report ""
puts $report [format "%-40s %-6s %9s %14s %10s" SRAM Corner "Pin (ps)" "Feeders (ps)" "Lead (ps)"]
set leads [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_memory]} {
    continue
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set feeders {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_register_clock] && [info exists measured(slow,[get_full_name $start])]} {
      lappend feeders [get_full_name $start]
    }
  }
  if {![llength $feeders]} {
    error "clocks: no register feeds [get_full_name $cell]"
  }
  foreach corner $corners {
    set own [latency $pin core_clk $corner]
    set sum 0.0
    foreach feeder $feeders {
      set sum [expr {$sum + $measured($corner,$feeder)}]
    }
    set mean [expr {$sum / [llength $feeders]}]
    dict lappend leads $corner [expr {$mean - $own}]
    puts $report [format "%-40s %-6s %9.1f %14.1f %10.1f" [get_full_name $cell] $corner $own $mean [expr {$mean - $own}]]
  }
}
dict for {corner values} $leads {
  set values [lsort -real $values]
  puts [format "clocks: SRAM clock pins at %s lead their feeding registers by %.1f to %.1f ps" $corner [lindex $values 0] [lindex $values end]]
}
close $report
