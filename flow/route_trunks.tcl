source $::env(FLOW_DIR)/kit.tcl

set source 7_1_groute
set target 7_2_trunks
read_db $build/$source.odb
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "$source.odb holds no global route"
}
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]

proc park_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return [list $net $guides]
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $connected
  }
}

# The router holds no net at a rule's double spacing from a net that it does not route, so the trunk rule keeps
# its double width but takes the layer's own spacing (and the kit's wide-wire spacing) from here on.
foreach name $clock_trunk_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  [[[ord::get_db_block] findNonDefaultRule $clock_trunk_rule] getLayerRule $layer] setSpacing [$layer getSpacing]
}

# trunk nets alone: every other net loses its guides, which the router then leaves unrouted
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set rule [$block findNonDefaultRule $clock_trunk_rule]
set trunks {}
set others {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getNonDefaultRule] == $rule} {
    lappend trunks $net
  } else {
    lappend others $net
  }
}

# pin windows, the only places where a trunk may use Metal2 and Metal3
set reach [expr {round($trunk_pin_reach * $dbu)}]
set open [odb::Polygon90Sets]
foreach net $trunks {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    $open push [odb::newSetFromRect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set parked [lmap net $others { park_guides $net }]
set die [$block getDieArea]
set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [odb::orSets $open]]
set obstructions {}
foreach layer $trunk_access_layers {
  foreach box [odb::getRectangles $closed] {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "trunk pass: [llength $trunks] trunk nets, [llength $obstructions] obstructions on [join $trunk_access_layers {, }]"

detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/${target}_drc.rpt

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $parked {
  restore_guides {*}$entry
}
save_stage $target
