source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

read_corners {slow fast}
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $timing_dont_use
unset_dont_use $hold_cells

# Trunk nets take their layers from the clock range, and the adjustments leave room for the detailed router.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $groute_iterations -congestion_report_file $reports/7_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/7_1_groute_pre_repair_slack.txt

# Repair with global-route parasitics, shift paths included. Slew and load are repaired with wide margin and
# pessimistic upper layers (see the settings), timing on the platform's own values.
foreach {layer capacitance} $groute_repair_capacitance {
  set_layer_rc -layer $layer -capacitance $capacitance
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $groute_repair_margin -cap_margin $groute_repair_margin -max_wire_length $repair_max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair_design.rpt
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_repair_timing.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

# antennas, by diodes beside the gates
repair_antennas [lindex $antenna_cell 0] -iterations $antenna_iterations -ratio_margin $antenna_margin

# A diode on a trunk net is a trunk pin, and a trunk may leave Metal4 within its pins' windows. Such diodes are
# padded as the tree cells are, so that no other cell's pin lies in their window.
set block [ord::get_db_block]
set reach [expr {round($clock_trunk_pin_reach * [$block getDbUnitsPerMicron])}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rule [$block findNonDefaultRule $clock_trunk_rule]
set padded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex $antenna_cell 0]} {
    continue
  }
  set iterm [$inst findITerm [lindex $antenna_cell 1]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne $rule} {
    continue
  }
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set left [expr {$reach - ([$pin xMin] - [$box xMin])}]
  set right [expr {$reach - ([$box xMax] - [$pin xMax])}]
  dpl::set_padding_inst $inst [expr {$left > 0 ? $left / $site_width + 1 : 0}] [expr {$right > 0 ? $right / $site_width + 1 : 0}]
  incr padded
}
puts "$padded diodes on trunk nets padded"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_1_congestion_diodes.rpt
check_placement -verbose
check_antennas -report_file $reports/7_1_antennas.txt

save_stage 7_1_groute
write_guides $build/7_1_groute.guide

estimate_parasitics -global_routing
report_corner_slack $reports/7_1_groute_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_1_groute_checks.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/7_1_groute_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/7_1_groute_paths.txt
