source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

# Hold is repaired once more on the routed layout, because the trunk pass moves clock arrivals after the repair
# on global-route parasitics (14 endpoints down to -0.078 ns at the fast corner in run 011).
set source 7_route
set target 7_3_eco
read_corners {slow fast}
read_db $build/$source.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_dont_use $timing_dont_use
unset_dont_use $hold_cells

# Extraction drops the router's patches and leaves branch wires that the router then reads as diagonals
# (DRT-1010), so it runs in a session of its own, which saves nothing.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/${target}_typ.spef
  set nominal [open $build/${target}_typ.spef]
  set text [read $nominal]
  close $nominal
  foreach {corner scale} $extraction_spread {
    set spef [open $build/${target}_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $spef
  }
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/${target}_$corner.spef
}
report_corner_slack $reports/${target}_pre_slack.txt

# Hold buffers on the shift paths too, then legalized. The trunks have no guides left, so the cells of the
# clock trees stay where they are, or their trunks would stay open (DRT-0206).
set block [ord::get_db_block]
set rule [$block findNonDefaultRule $clock_trunk_rule]
set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] == $rule} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $held} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]

# The trunks get their global-route guides back: where the router takes one up beside a new route, it must be
# able to route it again (seven trunks stayed open without them, DRT-0206).
read_guides $build/7_1_groute.guide
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or flipped cells lose their wires and are routed again. A wire left on a flipped cell's
# pin reads as a diagonal (DRT-1010).
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${target}_congestion.rpt

set_thread_count $route_threads
detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/${target}_drc.rpt
check_antennas -report_file $reports/${target}_antennas.txt

save_stage $target
