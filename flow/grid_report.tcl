#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in the environment \
export GRID_REPORT_ARGS="$*"; exec openroad -no_init -no_splash -exit "$0"

set usage "usage: flow/grid_report.tcl DATABASE.odb REPORT.txt"
if {![info exists ::env(GRID_REPORT_ARGS)] || [llength $::env(GRID_REPORT_ARGS)] != 2} {
  puts $usage
  exit 1
}
lassign $::env(GRID_REPORT_ARGS) database report_file
if {![file readable $database]} {
  puts "grid_report: $database is missing"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]
set nets {VDD VSS}

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc value_of {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

proc via_cuts {sbox} {
  set via [$sbox getBlockVia]
  if {$via ne "NULL" && [$via hasParams]} {
    set params [$via getViaParams]
    return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
  }
  return 1
}

# straps and vias
foreach net $nets {
  set rails($net) {}
  set rail_vias($net) {}
  set vias($net) {}
  set cuts($net) {}
  set straps($net) {}
  set lengths($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set pair [via_layers $sbox]
        dict incr vias($net) $pair
        dict incr cuts($net) $pair [via_cuts $sbox]
        if {[string match Metal1-* $pair]} {
          lappend rail_vias($net) [list [$sbox yMin] [$sbox yMax] [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set width [expr {min([$sbox getDX], [$sbox getDY])}]
      set length [expr {max([$sbox getDX], [$sbox getDY])}]
      set key "$layer [$sbox getWireShapeType] [um $width]"
      dict incr straps($net) $key
      dict set lengths($net) $key [expr {[value_of $lengths($net) $key] + $length}]
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails($net) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

puts $report "vias per layer pair (vias / cuts)"
set pairs [lsort -unique [concat {*}[lmap net $nets { dict keys $vias($net) }]]]
puts $report [format "%-22s %18s %18s" pair {*}$nets]
foreach pair $pairs {
  set cells [lmap net $nets { string cat [value_of $vias($net) $pair] " / " [value_of $cuts($net) $pair] }]
  puts $report [format "%-22s %18s %18s" $pair {*}$cells]
}

puts $report "\nstraps per layer, shape and width (count / length um)"
set keys [lsort -unique [concat {*}[lmap net $nets { dict keys $straps($net) }]]]
puts $report [format "%-34s %18s %18s" "layer shape width_um" {*}$nets]
foreach key $keys {
  set cells [lmap net $nets { string cat [value_of $straps($net) $key] " / " [expr {round([value_of $lengths($net) $key] / double($dbu))}] }]
  puts $report [format "%-34s %18s %18s" $key {*}$cells]
}

# A rail stretch is the distance from a point of a Metal1 rail to the nearest via on it. Rails that lie
# beyond the straps show here as long stretches, since check_power_grid still finds them connected.
puts $report "\nMetal1 rails: segments, segments without a via, longest stretch to a via"
puts $report [format "%-6s %10s %12s %14s  %s" net segments without longest_um "where (x y um)"]
foreach net $nets {
  set by_y {}
  foreach via $rail_vias($net) {
    lassign $via y_low y_high x
    dict lappend by_y "$y_low $y_high" $x
  }
  set without 0
  set longest 0
  set where -
  foreach rail $rails($net) {
    lassign $rail x_low y_low x_high y_high
    set xs {}
    if {[dict exists $by_y "$y_low $y_high"]} {
      foreach x [dict get $by_y "$y_low $y_high"] {
        if {$x >= $x_low && $x <= $x_high} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    if {![llength $xs]} {
      incr without
      set stretch [expr {$x_high - $x_low}]
      set at $x_low
    } else {
      set stretch [expr {[lindex $xs 0] - $x_low}]
      set at $x_low
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        if {($right - $left) / 2 > $stretch} {
          set stretch [expr {($right - $left) / 2}]
          set at $left
        }
      }
      if {$x_high - [lindex $xs end] > $stretch} {
        set stretch [expr {$x_high - [lindex $xs end]}]
        set at $x_high
      }
    }
    if {$stretch > $longest} {
      set longest $stretch
      set where "[um $at] [um [expr {($y_low + $y_high) / 2}]]"
    }
  }
  puts $report [format "%-6s %10d %12d %14s  %s" $net [llength $rails($net)] $without [um $longest] $where]
}

# pin shape of a master in block coordinates, for the orientations without a turn
proc placed_box {inst shape} {
  set outline [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x_low [$shape xMin]
  set x_high [$shape xMax]
  set y_low [$shape yMin]
  set y_high [$shape yMax]
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high }
    MY { lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high }
    R180 {
      lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
      lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
    }
    default { error "[$inst getName] is turned ([$inst getOrient])" }
  }
  return [list [expr {[$outline xMin] + $x_low}] [expr {[$outline yMin] + $y_low}] \
    [expr {[$outline xMin] + $x_high}] [expr {[$outline yMin] + $y_high}]]
}

# Every row edge needs a rail of its net along its whole length. Cells abut their own rails, so a missing
# rail still leaves the row connected through the cells, and check_power_grid passes it.
puts $report "\nrow edges: edges, edges short of a rail, rail missing um, worst row"
puts $report [format "%-6s %8s %8s %12s  %s" net edges short missing_um worst]
foreach net $nets {
  set spans {}
  foreach rail $rails($net) {
    lassign $rail x_low y_low x_high y_high
    dict lappend spans [expr {($y_low + $y_high) / 2}] [list $x_low $x_high]
  }
  set edges 0
  set short 0
  set missing 0
  set worst -
  set worst_missing 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    # the kit cells carry VSS on the bottom edge in R0
    set edge_y [expr {([$row getOrient] eq "R0") == ($net eq "VSS") ? [$box yMin] : [$box yMax]}]
    incr edges
    set covered 0
    set reach [$box xMin]
    if {[dict exists $spans $edge_y]} {
      foreach span [lsort -integer -index 0 [dict get $spans $edge_y]] {
        lassign $span x_low x_high
        set x_low [expr {max($x_low, $reach)}]
        set x_high [expr {min($x_high, [$box xMax])}]
        if {$x_high > $x_low} {
          incr covered [expr {$x_high - $x_low}]
          set reach $x_high
        }
      }
    }
    set gap [expr {[$box xMax] - [$box xMin] - $covered}]
    if {$gap > 0} {
      incr short
      incr missing $gap
      if {$gap > $worst_missing} {
        set worst_missing $gap
        set worst "[$row getName] [um $gap] um at y [um $edge_y]"
      }
    }
  }
  puts $report [format "%-6s %8d %8d %12s  %s" $net $edges $short [um $missing] $worst]
}

# SRAM supply pins, and the Metal4 pin shapes that a Metal4-Metal5 via of their own net lands on
puts $report "\nSRAM supply pins: instance pins on the net / Metal4 pin shapes with a via"
puts $report [format "%-34s %-10s %-6s %10s %12s" master pin net on_net shapes_via]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_name [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
    set key "[$master getName] [[$iterm getMTerm] getName] $net_name"
    dict incr sram_pins $key
    set landed 0
    set shapes 0
    if {$net_name ne "none"} {
      set via_boxes {}
      foreach swire [[$iterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [via_layers $sbox] eq "Metal4-Metal5"} {
            lappend via_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "Metal4"} {
            continue
          }
          incr shapes
          lassign [placed_box $inst $geometry] pin_x_low pin_y_low pin_x_high pin_y_high
          foreach via $via_boxes {
            lassign $via x_low y_low x_high y_high
            if {$x_low < $pin_x_high && $x_high > $pin_x_low && $y_low < $pin_y_high && $y_high > $pin_y_low} {
              incr landed
              break
            }
          }
        }
      }
    }
    dict incr sram_shapes $key $shapes
    dict incr sram_landed $key $landed
  }
}
foreach key [lsort [dict keys $sram_pins]] {
  lassign $key master pin net_name
  puts $report [format "%-34s %-10s %-6s %10d %12s" $master $pin $net_name [dict get $sram_pins $key] \
    "[dict get $sram_landed $key] of [dict get $sram_shapes $key]"]
}

# block pins, which the IR analysis takes as its sources
puts $report "\nblock pins (layer, count, lowest and highest y um)"
foreach net $nets {
  foreach bterm [[$block findNet $net] getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend boxes [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
      }
    }
    dict for {layer spans} $boxes {
      set lows [lsort -integer -unique [lmap span $spans { lindex $span 0 }]]
      set highs [lsort -integer -unique [lmap span $spans { lindex $span 1 }]]
      puts $report [format "%-6s %-10s %-10s %5d  from %s to %s" $net [$bterm getName] $layer [llength $spans] \
        [join [lmap y $lows { um $y }] ,] [join [lmap y $highs { um $y }] ,]]
    }
  }
}

close $report
puts [exec cat $report_file]
