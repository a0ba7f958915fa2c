source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

set mode $::env(MODE)
read_corners {slow typ fast}
read_db $build/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_corner_slack $reports/8_final_${mode}_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_${mode}_checks.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/8_final_${mode}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/8_final_${mode}_paths.txt
