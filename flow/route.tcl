source $::env(FLOW_DIR)/kit.tcl

set source 7_1_groute
set target 7_route
read_views slow
read_db $build/$source.odb
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "$source.odb holds no global route"
}

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
set route_arguments [list -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_arguments -output_drc $reports/${target}_drc.rpt -drc_report_iter_step 10

# Each round of diodes reroutes only the nets it touched, but still reruns the router's first passes.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $reports/${target}_antennas_$round.txt]} {
    break
  }
  repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments -output_drc $reports/${target}_drc_$round.rpt
}
check_antennas -report_file $reports/${target}_antennas.txt

save_stage $target

# The router checks only the nets it routes, and has left a net it edited open while reporting no violations.
# A database with an open net is kept under another name, so that make takes no 7_route.odb from this run.
file delete $build/${target}_open.odb
set check [list [info nameofexecutable] -no_splash -python -exit $::env(FLOW_DIR)/route_opens.py $build/$target.odb]
set failed [catch {exec {*}$check 2>@1} report]
puts $report
if {$failed || ![regexp -line {^route_opens: PASS} $report]} {
  file rename -force $build/$target.odb $build/${target}_open.odb
  set verdict "the open-net check did not finish"
  regexp -line {^route_opens: FAIL (.*)$} $report -> verdict
  error "route: $verdict, database kept as ${target}_open.odb"
}
