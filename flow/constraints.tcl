source $::env(FLOW_DIR)/kit.tcl

set mode $::env(MODE)
read_views slow
read_db $::env(STAGE_DB)

# Clocks and port delays must reach every endpoint by themselves, so the path exceptions are read as no-ops.
# Their arguments are still evaluated, so a name in them that matches nothing is still caught.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command {}
  proc $command {args} {}
}
read_checked_sdc $::env(SDC)

# scan pins that nothing drives before stitching are no constraint fault
proc unstitched {name} {
  if {![regexp {/(SCE|SCD|SE|SI)$} $name]} {
    return 0
  }
  set pin [sta::find_pin $name]
  return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}

set findings {}
set waived 0
foreach {kind flags} {
  no_input_delay {1 0 0 0 0 0 0}
  no_output_delay {0 1 0 0 0 0 0}
  unclocked {0 0 0 1 0 0 0}
  unconstrained_endpoint {0 0 0 0 1 0 0}
  loop {0 0 0 0 0 1 0}
  generated_clock {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach object [lrange $finding 1 end] {
      if {$kind eq "unconstrained_endpoint" && [unstitched $object]} {
        incr waived
        continue
      }
      lappend findings "$kind $object"
    }
  }
}

set report [open $reports/constraints_$mode.txt w]
puts $report "mode $mode, [file tail $::env(SDC)]"
puts $report "unstitched scan pins left out: $waived"
foreach line $findings {
  puts $report $line
}
puts $report "findings: [llength $findings]"
close $report

if {[llength $findings]} {
  error "$mode: [llength $findings] timing checks fail, see $reports/constraints_$mode.txt:\n[join [lrange $findings 0 19] \n]"
}
puts "$mode: constraints clean, $waived unstitched scan pins left out"
