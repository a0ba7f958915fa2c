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
set block [ord::get_db_block]
set rule [$block findNonDefaultRule $clock_trunk_rule]
array set trunk_guides {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] == $rule && [$net getWire] ne "NULL"} {
    set trunk_guides($net) [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]
    }]
    $net clearGuides
  }
}
puts "[array size trunk_guides] routed trunk nets kept as they are"

detailed_route {*}$route_arguments -output_drc $reports/${target}_drc.rpt -drc_report_iter_step 10

# Each round of diodes reroutes only the nets it touched, but still reruns the router's first passes.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $reports/${target}_antennas_$round.txt]} {
    break
  }
  set diodes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq [lindex $antenna_cell 0] ? $inst : [continue]} }]
  repair_antennas [lindex $antenna_cell 0] -ratio_margin $antenna_margin

  # A trunk that got a diode, or lost its wire to the repair, takes its guides back, or it stays open.
  set reopened {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $antenna_cell 0] && $inst ni $diodes} {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          lappend reopened [$term getNet]
        }
      }
    }
  }
  foreach net [array names trunk_guides] {
    if {[$net getWire] eq "NULL"} {
      lappend reopened $net
    }
  }
  foreach net [lsort -unique $reopened] {
    if {[info exists trunk_guides($net)] && ![llength [$net getGuides]]} {
      foreach guide $trunk_guides($net) {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
      puts "trunk [$net getName] routed again after antenna repair"
    }
  }
  detailed_route {*}$route_arguments -output_drc $reports/${target}_drc_$round.rpt
}
check_antennas -report_file $reports/${target}_antennas.txt

save_stage $target
