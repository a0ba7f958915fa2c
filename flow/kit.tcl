source $::env(FLOW_DIR)/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_views {corner} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}

proc read_layouts {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# A get_* that matches nothing is only a warning in OpenSTA. Collect those while the SDC is read and stop on any.
proc read_checked_sdc {sdc} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch { read_sdc $sdc } result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$sdc: $result"
  }
  if {[llength $::unmatched]} {
    error "$sdc: [llength $::unmatched] constraints match nothing:\n[join $::unmatched \n]"
  }
}

# cell and macro area in um2
proc areas {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc l_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [$points size]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set point [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice [expr {$twice + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
  }
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

# worst setup and hold slack and total negative slack, for each clock
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-10s %10s %10s %10s %8s" clock wns_ns tns_ns whs_ns failing]
  foreach clock [all_clocks] {
    # path ends die with the next search, so each list is read before the next one is made
    set wns ""
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$wns eq ""} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set whs ""
    foreach end [find_timing_paths -path_delay min -to $clock -group_path_count 1 -endpoint_path_count 1] {
      set whs [sta::time_sta_ui [$end slack]]
    }
    puts $out [format "%-10s %10s %10.3f %10s %8d" [get_name $clock] [format_slack $wns] $tns [format_slack $whs] $failing]
  }
  close $out
  puts [exec cat $file]
}

proc format_slack {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}
