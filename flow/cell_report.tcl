source $::env(FLOW_DIR)/settings.tcl

set build $::env(BUILD)
foreach lib [liberty_files slow] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $::env(TOP)

proc kind {master} {
  global macro_masters buffer_masters tie_masters
  if {$master in $macro_masters} {
    return macros
  }
  foreach pattern $buffer_masters {
    if {[string match $pattern $master]} {
      return buffers
    }
  }
  if {$master in $tie_masters} {
    return ties
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return clock_gates
  }
  if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
    return registers
  }
  return logic
}

set kinds {logic registers clock_gates buffers ties macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set kind [kind $cell]
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property [get_lib_cells */$cell] area]}]
}

set report [open $build/reports/1_synth_cells.txt w]
puts $report [format "%-12s %8s %14s" kind cells area_um2]
set cell_count 0
set cell_area 0.0
foreach kind $kinds {
  puts $report [format "%-12s %8d %14.1f" $kind $count($kind) $area($kind)]
  if {$kind ne "macros"} {
    incr cell_count $count($kind)
    set cell_area [expr {$cell_area + $area($kind)}]
  }
}
puts $report [format "%-12s %8d %14.1f" cells $cell_count $cell_area]
puts $report [format "%-12s %8d %14.1f" "cells-buf" [expr {$cell_count - $count(buffers)}] [expr {$cell_area - $area(buffers)}]]
close $report
puts [exec cat $build/reports/1_synth_cells.txt]
