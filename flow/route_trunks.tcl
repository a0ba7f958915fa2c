source $::env(FLOW_DIR)/kit.tcl

# One round a session: a second detailed_route in one session keeps the first one's obstructions and slows
# down tenfold.
set round $::env(TRUNK_ROUND)
set source [expr {$round ? "7_2_trunks" : "7_1_groute"}]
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
set apart [expr {round($trunk_window_spacing * $dbu)}]
set bin [expr {20 * $dbu}]
array set windows {}
array set binned {}
foreach net $trunks {
  set id [$net getId]
  set windows($id) {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    lappend windows($id) [list $x0 $y0 $x1 $y1]
    for {set column [expr {($x0 - $apart) / $bin}]} {$column <= ($x1 + $apart) / $bin} {incr column} {
      for {set row [expr {($y0 - $apart) / $bin}]} {$row <= ($y1 + $apart) / $bin} {incr row} {
        lappend binned($column,$row) $id
      }
    }
  }
}

# An obstruction holds for every net, so nets whose windows touch are routed in different rounds. Otherwise
# a trunk could run on Metal3 through the window of a neighbour's pin (a gate's output through the window of
# the buffer it drives, for example).
array set neighbours {}
foreach key [array names binned] {
  set ids [lsort -unique -integer $binned($key)]
  foreach first $ids {
    foreach second $ids {
      if {$first >= $second} {
        continue
      }
      foreach one $windows($first) {
        lassign $one ax0 ay0 ax1 ay1
        foreach other $windows($second) {
          lassign $other bx0 by0 bx1 by1
          if {$ax0 - $apart < $bx1 && $bx0 < $ax1 + $apart && $ay0 - $apart < $by1 && $by0 < $ay1 + $apart} {
            lappend neighbours($first) $second
            lappend neighbours($second) $first
          }
        }
      }
    }
  }
}
foreach id [array names windows] {
  set neighbours($id) [lsort -unique -integer [expr {[info exists neighbours($id)] ? $neighbours($id) : {}}]]
}
set order [lsort -integer -decreasing -index 0 [lmap id [lsort -integer [array names windows]] {
  list [llength $neighbours($id)] $id
}]]
array set round_of {}
set rounds 0
foreach entry $order {
  set id [lindex $entry 1]
  set taken [lmap other $neighbours($id) { expr {[info exists round_of($other)] ? $round_of($other) : -1} }]
  set chosen 0
  while {$chosen in $taken} {
    incr chosen
  }
  set round_of($id) $chosen
  set rounds [expr {max($rounds, $chosen + 1)}]
}

set current_nets [lmap net $trunks { expr {$round_of([$net getId]) == $round ? $net : [continue]} }]
set parked [lmap net $others { park_guides $net }]

# This round's windows, and room for the pin stubs of earlier rounds. The path iterator leaves out the
# router's minimum-area patches, so a stub's room reaches past its via by a whole patch and its spacing.
set stub [expr {round($trunk_stub_margin * $dbu)}]
set open [odb::Polygon90Sets]
set waiting {}
set current 0
foreach net $trunks {
  set id [$net getId]
  if {$net in $current_nets} {
    incr current
    foreach window $windows($id) {
      $open push [odb::newSetFromRect {*}$window]
    }
  } elseif {$round_of($id) > $round} {
    lappend waiting [park_guides $net]
  } else {
    # Earlier rounds lose their guides too, so the router keeps them: taken up, a trunk found its windows closed
    # and stayed open (DRT-0206).
    lappend waiting [park_guides $net]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $trunk_access_layers} {
          $open push [odb::newSetFromRect [expr {[$shape xMin] - $stub}] [expr {[$shape yMin] - $stub}] \
            [expr {[$shape xMax] + $stub}] [expr {[$shape yMax] + $stub}]]
        }
      }
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      $open push [odb::newSetFromRect [expr {[$box xMin] - $apart}] [expr {[$box yMin] - $apart}] \
        [expr {[$box xMax] + $apart}] [expr {[$box yMax] + $apart}]]
    }
  }
}
set die [$block getDieArea]
set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [odb::orSets $open]]
set obstructions {}
foreach layer $trunk_access_layers {
  foreach box [odb::getRectangles $closed] {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "trunk round $round of $rounds: $current nets, [llength $obstructions] obstructions on [join $trunk_access_layers {, }]"

detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc $reports/${target}_${round}_drc.rpt

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry [concat $waiting $parked] {
  restore_guides {*}$entry
}
save_stage $target
set rounds_file [open $build/$target.rounds w]
puts $rounds_file $rounds
close $rounds_file
