# Placement density by bin

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {10 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
array unset used
array unset blocked

# Sum cell area and blocked area into each bin by overlap
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set macro [[$inst getMaster] isBlock]
  for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} {$column < $columns && [$core xMin] + $column * $bin < [$box xMax]} {incr column} {
    for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} {$row < $rows && [$core yMin] + $row * $bin < [$box yMax]} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      set dx [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
      if {$dx <= 0 || $dy <= 0} {
        continue
      }
      set key $column,$row
      if {$macro} {
        set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + double($dx) * $dy : double($dx) * $dy}]
      } else {
        set used($key) [expr {[info exists used($key)] ? $used($key) + double($dx) * $dy : double($dx) * $dy}]
      }
    }
  }
}

# Report the fullest bins of free area
set full 0
set worst 0.0
set bins 0
set area [expr {double($bin) * $bin}]
foreach key [array names used] {
  set free [expr {$area - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
  if {$free < 0.25 * $area} {
    continue
  }
  incr bins
  set density [expr {$used($key) / $free}]
  set worst [expr {max($worst, $density)}]
  if {$density > 0.85} {
    incr full
  }
}
puts [format "density: %d bins of 10 um hold cells, the fullest at %.0f%%, %d above 85%%" $bins [expr {100 * $worst}] $full]
