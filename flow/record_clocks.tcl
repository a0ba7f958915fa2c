set record record_clocks
set with_parasitics 1
source $::env(FLOW_DIR)/record_session.tcl

# A net is a trunk when it drives further tree cells, and a leaf when it drives only register and macro clock
# pins, as checks/trunk_report.py counts them. A tree cell with no output net is a dummy load of the builder.
proc tree_kind {master} {
  switch -glob $master {
    sg13g2_buf_* { return buffer }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return gate }
    sg13g2_dlygate* { return delay }
    default { return other }
  }
}

proc arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [lindex [dict values [dict get $found $clock]] 0]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

sta::worst_slack_cmd max
set rows {}
set structure {}
set notes {}
foreach clock $clock_names {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    fail "$clock has [llength $sources] source pins, not one port"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock port of $clock is not in $database"
  }

  # walk the tree from its port, one level for each tree cell
  set pending [list [list [$port getNet] 0]]
  set seen {}
  set registers {}
  set srams {}
  set levels {}
  array unset count
  array set count {buffer 0 gate 0 delay 0 other 0 dummy 0 trunk 0 leaf 0}
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set onward 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [iterm_pin $iterm]
      if {[$master isBlock]} {
        lappend srams $pin
        lappend levels $level
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
        lappend levels $level
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      set is_register 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [get_property [iterm_pin $other] is_register_clock]} {
          set is_register 1
        }
      }
      if {$is_register} {
        lappend notes "$clock reaches the data pin [get_full_name $pin]"
      } elseif {![llength $outputs]} {
        incr count(dummy)
      } else {
        incr count([tree_kind [$master getName]])
        foreach output $outputs {
          lappend pending [list $output [expr {$level + 1}]]
        }
        set onward 1
      }
    }
    incr count([expr {$onward ? "trunk" : "leaf"}])
  }
  if {![llength $registers]} {
    fail "$clock reaches no register clock pin"
  }

  set port_net [get_nets [[$port getNet] getName]]
  set port_load [expr {[$port_net capacitance [sta::cmd_scene] max] * 1e15}]

  set register_times [lmap pin $registers { arrival $pin $clock }]
  lassign [spread $register_times] least mean most
  set row [list $clock [llength $registers] [format_ns $least] [format_ns $mean] [format_ns $most] [format_ns [expr {$most - $least}]]]
  if {[llength $srams]} {
    lassign [spread [lmap pin $srams { arrival $pin $clock }]] least mean most
    lappend row [llength $srams] [format_ns $least] [format_ns $mean] [format_ns $most]
  } else {
    lappend row 0 - - -
  }
  lappend rows $row
  lappend structure [list $clock [format %.1f $port_load] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
    $count(buffer) $count(gate) $count(delay) $count(other) $count(dummy) $count(trunk) $count(leaf)]
}

# tables
set out [open $records/clock_tree_$corner.txt w]
puts $out "Clock trees of [$block getName] at corner $corner, mode $mode, from [file tail $database] and [file tail $parasitics]"
puts $out ""
set columns "%-10s %9s %8s %8s %8s %8s %6s %8s %8s %8s"
puts $out [format $columns clock registers reg_min reg_mean reg_max skew srams sram_min sram_mean sram_max]
foreach row $rows {
  puts $out [format $columns {*}$row]
}
puts $out ""
set columns "%-10s %12s %10s %10s %8s %6s %7s %7s %8s %7s %7s"
puts $out [format $columns clock port_load_ff levels_min levels_max buffers gates delays others dummies trunks leaves]
foreach row $structure {
  puts $out [format $columns {*}$row]
}
puts $out ""
puts $out "Insertion delay (ns) is the clock arrival at the pin, midway between the early and the late one, derates included."
puts $out "Skew is the largest minus the smallest insertion delay over the register clock pins of the clock."
puts $out "The port load is the pin and wire capacitance of the net at the clock port."
puts $out "Levels count the tree cells (buffers, clock gates, delay cells) between the port and a register or SRAM clock pin."
puts $out "A trunk net drives further tree cells, a leaf net only register and SRAM clock pins; dummies are the builder's dummy loads."
foreach note $notes {
  puts $out "note: $note"
}
close $out
puts [exec cat $records/clock_tree_$corner.txt]
puts "$record: PASS corner $corner, [llength $rows] clocks"
