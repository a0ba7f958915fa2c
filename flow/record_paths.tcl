set record record_paths
set with_parasitics 1
source $::env(FLOW_DIR)/record_session.tcl

set side $::env(SIDE)
if {$side ni {setup hold}} {
  fail "SIDE is $side, not setup or hold"
}
set count 5

proc on_macro {object} {
  if {[sta::object_type $object] ne "Pin" || [$object is_top_level_port]} {
    return 0
  }
  return [[[sta::sta_to_db_inst [get_cells -of_objects $object]] getMaster] isBlock]
}

proc is_port {object} {
  return [expr {[sta::object_type $object] eq "Port" || [$object is_top_level_port]}]
}

# the first rule that matches names what limits the path
set rules {
  "port budget"          "the path starts at an input port or ends at an output port"
  "SRAM access"          "the path starts at an SRAM clock pin or ends at an SRAM input pin"
  "scan chain"           "the path ends at the scan data input (SCD) of a flop, one hop of a chain"
  "ACS recursion"        "the path starts and ends at path-metric registers (u_vit_decoder.u_pmu)"
  "bank address fan-out" "the path ends at a bank request register (g_bank\[k\].u_tdi_bank.mem_*) at the SRAM pins"
  "other"                "anything else"
}

proc classify {start end} {
  set from [get_full_name $start]
  set to [get_full_name $end]
  if {[is_port $start] || [is_port $end]} {
    return "port budget"
  }
  if {[on_macro $start] || [on_macro $end]} {
    return "SRAM access"
  }
  if {[string match */SCD $to]} {
    return "scan chain"
  }
  if {[string match u_vit_decoder.u_pmu.* $from] && [string match u_vit_decoder.u_pmu.* $to]} {
    return "ACS recursion"
  }
  if {[regexp {^g_bank\[\d+\]\.u_tdi_bank\.mem_} $to]} {
    return "bank address fan-out"
  }
  return "other"
}

# path ends die with the next search, so each list is read into rows before the next one is made
proc worst_rows {search} {
  set rows {}
  foreach end [{*}$search] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$start eq "" || $finish eq "" || ![string is double -strict $slack]} {
      fail "unparsed path end ([get_full_name $finish], slack '$slack')"
    }
    set check [expr {[$end is_path_delay] ? "max_delay" : [string map {" " _} [$end check_role]]}]
    set clock [get_property $end endpoint_clock]
    lappend rows [list [expr {$clock eq "" ? "-" : [get_name $clock]}] $check $slack [get_full_name $start] [get_full_name $finish] \
      [classify $start $finish]]
  }
  return [lrange [lsort -real -index 2 $rows] 0 [expr {$::count - 1}]]
}

set groups {}
if {$side eq "setup"} {
  foreach clock $clock_names {
    set rows [worst_rows [list find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]]
    if {![llength $rows]} {
      fail "no setup path ends at $clock in mode $mode"
    }
    lappend groups "setup, captured by $clock" $rows
  }
} else {
  set rows [worst_rows [list find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]]
  if {![llength $rows]} {
    fail "no hold path in mode $mode"
  }
  lappend groups "hold, every clock" $rows
}

set out [open $records/paths_${side}_${corner}_$mode.txt w]
puts $out "Worst $side paths of [$block getName] at corner $corner, mode $mode, from [file tail $database] and [file tail $parasitics]"
set columns "%-10s %-16s %9s  %-22s  %-60s  %s"
foreach {title rows} $groups {
  puts $out ""
  puts $out $title
  puts $out [format $columns clock check slack_ns limit start end]
  foreach row $rows {
    lassign $row clock check slack start finish limit
    puts $out [format $columns $clock $check [format %.3f $slack] $limit $start $finish]
  }
}
puts $out ""
puts $out "The first of these rules that matches a path names what limits it:"
foreach {name rule} $rules {
  puts $out [format "  %-22s %s" $name $rule]
}
puts $out "A start is the output pin of the launching register or SRAM, or an input port. Slack is in ns with derates and uncertainty."
close $out
puts [exec cat $records/paths_${side}_${corner}_$mode.txt]
puts "$record: PASS $side at corner $corner, mode $mode"
