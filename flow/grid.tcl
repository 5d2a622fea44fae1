# Taps and power grid

set design $::env(DESIGN)
set out $::env(STAGE_DIR)
source flow/open.tcl

# Cut rows around the SRAMs and place taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6 over cells and SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are the block's supply pins. They stay in the two free strips of
# every three, so that the reserved M7 third carries no supply wire. Each free
# strip gets two straps of each net, because with one strap of a net every
# 90 um the east edge, beside a reserved strip, dropped 4.5% of VDD.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set strip [expr {double([$die dx]) / $::env(M7_STRIPS) / $dbu}]
set strap 0.544
set core_offset [expr {double([$core xMin] - [$die xMin]) / $dbu}]
foreach free {0 1} {
  foreach {quarter net} {0 VDD 1 VSS 2 VDD 3 VSS} {
    set offset [expr {($free + (2 * $quarter + 1) / 8.0) * $strip - $strap / 2 - $core_offset}]
    add_pdn_stripe -grid core -layer M7 -width $strap -pitch [expr {3 * $strip}] -offset $offset -nets $net
  }
}

# Vias down the stack. The M6 to M7 cuts are spread to meet the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins on M4 meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY} -halo $halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Keep every M7 strap out of the strips reserved for the top level
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved $box
  }
}
set trespass 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach box $reserved {
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax]} {
          incr trespass
        }
      }
    }
  }
}
if {$trespass} {
  error "grid: $trespass M7 supply straps run in the reserved strips"
}
puts "grid: no M7 strap in the [llength $reserved] reserved strips"

# Find each SRAM supply stripe on M4 and see that an M4 to M5 cut of its net lands on it
proc bottom_layer {wire} {
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
set stripes 0
set unreached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] < [$outline xMax] && [$outline xMin] < [$wire xMax]
            && [$wire yMin] < [$outline yMax] && [$outline yMin] < [$wire yMax] && [bottom_layer $wire] eq "M4"} {
          lappend cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        incr stripes
        set met 0
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            set met 1
            break
          }
        }
        if {!$met} {
          lappend unreached "[$inst getName]/$net"
        }
      }
    }
  }
}
if {[llength $unreached]} {
  error "grid: [llength $unreached] of $stripes SRAM supply stripes have no cut, as on [lindex $unreached 0]"
}
puts "grid: all $stripes SRAM supply stripes on M4 meet the M5 straps"

# Every SRAM and cell on both supplies, the grid in one piece
set cells_legal 0
source flow/checks.tcl
set m7_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        incr m7_straps
      }
    }
  }
}
puts "grid: $m7_straps M7 supply straps"

write_db $out/$design.odb
write_def $out/$design.def
