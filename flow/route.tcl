source $::env(FLOW_DIR)/kit.tcl

set source 7_2_trunks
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

# Trunks lose their guides, so the router keeps them as routed and never takes them up again.
set rule [[ord::get_db_block] findNonDefaultRule $clock_trunk_rule]
set frozen 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] == $rule && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr frozen
  }
}
puts "$frozen routed trunk nets kept as they are"

# The router holds no net at a rule's double spacing from a net that it does not route (563 spacing errors on
# Metal4 and Metal5 stayed), so the trunk rule keeps its double width but takes the layer's own spacing now.
foreach name $clock_trunk_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  [$rule getLayerRule $layer] setSpacing [$layer getSpacing]
}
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
