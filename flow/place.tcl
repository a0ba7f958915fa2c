source $::env(FLOW_DIR)/kit.tcl

read_views slow
read_db $build/4_pdn.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]

# global placement
global_placement -density $place_density
save_stage 5_1_global_place
estimate_parasitics -placement
report_clock_slack $reports/5_1_global_place_slack.txt

# the pin-edge registers were held for the global placer only, legalization may move them a little
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Case analysis holds scan_en and test_mode constant, and the resizer leaves constant nets unbuffered,
# so they are released while ports and nets are repaired. Their 159 clock gate pins saw 6.6 ns of slew otherwise.
unset_case_analysis [get_ports {scan_en test_mode}]
# Fanout trees of sg13g2_buf_1 cost 0.4 to 0.9 ns a level at the slow corner, so repair buffers start at buf_2.
set_dont_use $repair_dont_use
buffer_ports
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $repair_max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_place
write_def $build/5_place.def

# reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_clock_slack $reports/5_place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_place_paths.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/5_place_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/5_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_place_paths.txt

lassign [areas] cell_area macro_area
set report [open $reports/5_place_utilization.txt w]
puts $report [format "%-16s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-16s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %12.1f" l_area_um2 [l_area]]
puts $report [format "%-16s %12.4f" utilization [expr {($cell_area + $macro_area) / [l_area]}]]
close $report
puts [exec cat $reports/5_place_utilization.txt]
