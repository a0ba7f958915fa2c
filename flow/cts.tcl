source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

read_corners {slow fast}
read_db $build/5_scan.odb
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan ports, and the enable and chain nets that stitching added
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $repair_dont_use
buffer_ports -inputs -buffer_cell [lindex $buffer_port_cell 0]
set buffer_master [[ord::get_db] findMaster [lindex $buffer_port_cell 0]]
foreach port [$block getBTerms] {
  if {![string match $scan_out_ports [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  regsub -all {\W+} [$port getName] _ base
  set driven [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
  set net [odb::dbNet_create $block ${base}_port]
  $port disconnect
  $port connect $net
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $repair_max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# The SRAM clock pins leave their net before the tree is built, and are tapped from an earlier point of it afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend pins [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  if {![llength $pins]} {
    continue
  }
  if {[llength [lsort -unique [lmap pin $pins { [lindex $pin 1] getName }]]] > 1} {
    error "the clock pins of [$inst getName] are on different nets"
  }
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] disconnect
  }
  lappend srams [list $inst [lmap pin $pins { lindex $pin 0 }] [lindex $pins 0 1]]
}
puts "[llength $srams] SRAMs held off the tree"

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# One more buffer takes a group of loads off a clock net, at their centre.
proc hang_loads {net iterms master name} {
  global block
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set onward [odb::dbNet_create $block $name]
  $onward setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $onward
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $onward
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

# loads cut in halves across their longer side until each part spans at most limit dbu
proc spread_groups {iterms limit} {
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] < 2 || max($width, $height) <= $limit} {
    return [list $iterms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set lower [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set upper [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [spread_groups $lower $limit] [spread_groups $upper $limit]]
}

# Registers that the builder hung on a net beside tree buffers get a leaf buffer of their own, so that every clock net
# is either a trunk or a leaf. Where the builder left a small subtree flat, its root drove up to 32 branch buffers, so
# those are grouped by place under buffers of their own to keep the fanout limit.
set split_master [[ord::get_db] findMaster $cts_split_buffer]
set mixed 0
set wide 0
set dropped 0
foreach entry [clock_tree_nets] {
  lassign $entry net trunk registers tree idle
  # the builder's dummy loads count to the fanout too, and go where a net is full
  set spare [expr {[llength $registers] + [llength $tree] + [llength $idle] - $cts_cluster_size}]
  foreach iterm [lrange $idle 0 [expr {$spare - 1}]] {
    odb::dbInst_destroy [$iterm getInst]
    incr dropped
  }
  if {$trunk && [llength $registers]} {
    hang_loads $net $registers $split_master clock_leaf_$mixed
    incr mixed
  }
  set loads [expr {$trunk ? $tree : $registers}]
  if {[llength $loads] > $cts_cluster_size} {
    set loads [lsort -command {apply {{a b} {
      expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
    }}} $loads]
    set groups [expr {int(ceil([llength $loads] / double($cts_cluster_size)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      hang_loads $net [lrange $loads $first [expr {$first + $size - 1}]] $split_master clock_group_$wide
      incr wide
    }
  }
}

# The builder left some leaves of gated branches spread over 900 um, and their clock pins saw 220 ps of slew at the
# typical corner, so a spread leaf gets a buffer for each compact part of its registers.
set spread 0
set span [expr {round($cts_leaf_span * $dbu)}]
foreach entry [clock_tree_nets] {
  lassign $entry net trunk registers
  if {$trunk || [llength $registers] < 2} {
    continue
  }
  set groups [spread_groups $registers $span]
  if {[llength $groups] < 2} {
    continue
  }
  foreach group $groups {
    hang_loads $net $group $split_master clock_part_$spread
    incr spread
  }
}
# The builder also left some leaf buffers by the root of their subtree, up to 900 um from their registers, and those
# clock pins saw 160 ps of slew at the typical corner. Such a buffer is moved to the centre of its registers, and the
# dummy loads that balanced it where it stood are dropped.
set moved 0
set reach [expr {round($cts_leaf_reach * $dbu)}]
foreach entry [clock_tree_nets] {
  lassign $entry net trunk registers tree idle
  if {$trunk || ![llength $registers]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set box [$driver getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $reach} {
    continue
  }
  foreach iterm $idle {
    odb::dbInst_destroy [$iterm getInst]
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  incr moved
}
puts "$moved leaf buffers moved to their registers"
puts "$spread parts of spread leaves hung on buffers of their own"
puts "$mixed mixed clock nets split, $wide groups hung under nets over the fanout limit, $dropped dummy loads dropped"

# Tree cells sized to their loads
# Every tree buffer starts at the smallest size of its kind and steps up while its output is over its net's design
# slew at the slow corner, less the aging derate. The builder's dummy loads stay at the smallest size.
proc tree_cell_kinds {} {
  global cts_size_cells
  set trunk_net {}
  foreach entry [clock_tree_nets] {
    dict set trunk_net [[lindex $entry 0] getId] [lindex $entry 1]
  }
  set kinds {}
  foreach entry [clock_tree_nets] {
    lassign $entry net trunk registers tree idle
    foreach iterm [concat $tree $idle] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $cts_size_cells} {
        continue
      }
      set onward [[$inst findITerm X] getNet]
      if {$onward eq "NULL" || ![dict exists $trunk_net [$onward getId]]} {
        set kind dummy
      } elseif {[string match *_clock_tap_* [$inst getName]]} {
        set kind tap
      } else {
        set kind [expr {[dict get $trunk_net [$onward getId]] ? "trunk" : "leaf"}]
      }
      lappend kinds $inst $kind
    }
  }
  return $kinds
}

proc size_tree_cells {cells} {
  global cts_size_cells cts_design_slew aging_derate
  set raised_total 0
  for {set round 0} {$round < 2 * [llength $cts_size_cells]} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach {inst kind} $cells {
      if {$kind eq "dummy"} {
        continue
      }
      set slew [get_property [iterm_pin [$inst findITerm X]] slew_max]
      set size [lsearch -exact $cts_size_cells [[$inst getMaster] getName]]
      if {$size < 0} {
        error "tree cell [$inst getName] is [[$inst getMaster] getName], which is not among the sizes"
      }
      if {$slew > [dict get $cts_design_slew $kind] / $aging_derate && $size < [llength $cts_size_cells] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $cts_size_cells [expr {$size + 1}]]]
        incr raised
      }
    }
    puts "tree sizing round $round: $raised cells one size up"
    incr raised_total $raised
    if {!$raised} {
      break
    }
  }
  set sizes {}
  foreach {inst kind} $cells {
    dict incr sizes "$kind [[$inst getMaster] getName]"
  }
  dict for {key count} $sizes {
    puts "tree cells $key: $count"
  }
  return $raised_total
}

set sized [tree_cell_kinds]
foreach {inst kind} $sized {
  $inst swapMaster [[ord::get_db] findMaster [dict get $cts_smallest_cell $kind]]
}
size_tree_cells $sized
detailed_placement
estimate_parasitics -placement

# Tree balance
# The builder balanced the tree with sg13g2_buf_16, whose delay hardly follows its load. The sized cells' delays do,
# so branches drift apart. Each clock's registers are brought up towards its latest register. The builder's delay
# stages are dropped from the latest register's path while that leaves no register earlier than the earliest one,
# and a branch whose registers all arrive more than the window before the latest one gets buffer stages ahead of its
# root, as many as keep its own latest register from passing the clock's.
proc clock_branches {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set parent {}
  set children {}
  set registers {}
  set order {}
  set pending [list [list [$port getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net driver
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [iterm_pin $iterm]
      if {[get_property $pin is_register_clock]} {
        dict lappend registers $driver $pin
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq ""} {
        continue
      }
      dict set parent $inst [list $driver $iterm]
      dict lappend children $driver $inst
      lappend order $inst
      lappend pending [list $output $inst]
    }
  }
  return [list $order $parent $children $registers]
}

# latest, earliest and count of the register arrivals below each tree cell, and the arrival of every register
proc branch_arrivals {clock order children registers} {
  sta::worst_slack_cmd max
  set late {}
  set early {}
  foreach inst [concat [list ""] $order] {
    if {[dict exists $registers $inst]} {
      set times [lmap pin [dict get $registers $inst] { clock_arrival $pin $clock slow }]
      dict set late $inst [tcl::mathfunc::max {*}$times]
      dict set early $inst [tcl::mathfunc::min {*}$times]
    }
  }
  foreach inst [concat [lreverse $order] [list ""]] {
    if {![dict exists $children $inst]} {
      continue
    }
    foreach child [dict get $children $inst] {
      if {![dict exists $late $child]} {
        continue
      }
      foreach {table pick} {late max early min} {
        set value [dict get [set $table] $child]
        if {[dict exists [set $table] $inst]} {
          set value [tcl::mathfunc::$pick $value [dict get [set $table] $inst]]
        }
        dict set $table $inst $value
      }
    }
  }
  return [list $late $early]
}

proc register_spread {clock} {
  lassign [clock_branches $clock] order parent children registers
  sta::worst_slack_cmd max
  set times {}
  dict for {driver pins} $registers {
    foreach pin $pins {
      lappend times [clock_arrival $pin $clock slow]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set balance_master [[ord::get_db] findMaster $cts_balance_cell]
set balance_stages 0
set balance_dropped 0
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  lassign [register_spread $clock] count least mean most
  puts [format "balance %s before: %d registers, %.3f to %.3f ns, mean %.3f ns" $clock $count [expr {$least * 1e9}] [expr {$most * 1e9}] [expr {$mean * 1e9}]]

  # builder's delay stages on the latest register's path
  for {set drop 0} {$drop < $cts_balance_drops} {incr drop} {
    lassign [clock_branches $clock] order parent children registers
    lassign [branch_arrivals $clock $order $children $registers] late early
    set root_late [dict get $late ""]
    set root_early [dict get $early ""]
    set path {}
    set inst ""
    while {[dict exists $children $inst]} {
      set next ""
      foreach child [dict get $children $inst] {
        if {[dict exists $late $child] && [dict get $late $child] == [dict get $late $inst]} {
          set next $child
        }
      }
      if {$next eq ""} {
        break
      }
      lappend path $next
      set inst $next
    }
    set chosen ""
    foreach inst $path {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $registers $inst]} {
        continue
      }
      if {[llength [dict get $children $inst]] != 1} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        continue
      }
      set stage [expr {[clock_arrival [iterm_pin [$inst findITerm X]] $clock slow] - [clock_arrival [iterm_pin [$inst findITerm A]] $clock slow]}]
      if {[dict get $early $inst] - $stage >= $root_early} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set input [[$chosen findITerm A] getNet]
    set output [[$chosen findITerm X] getNet]
    set load [lindex [dict get $children $chosen] 0]
    set load_iterm [lindex [dict get $parent $load] 1]
    puts [format "balance %s: drop %s (%.3f ns), latest register %.3f ns" $clock [$chosen getName] [expr {$stage * 1e9}] [expr {$root_late * 1e9}]]
    $load_iterm disconnect
    odb::dbInst_destroy $chosen
    odb::dbNet_destroy $output
    $load_iterm connect $input
    estimate_parasitics -placement
    incr balance_dropped
  }

  # stages ahead of early branches, from the root down; the second pass uses the stage delay that the first one gave
  set stage [expr {$cts_balance_stage_delay * 1e-9}]
  set window [expr {$cts_balance_window * 1e-9}]
  for {set pass 0} {$pass < 2} {incr pass} {
    lassign [clock_branches $clock] order parent children registers
    lassign [branch_arrivals $clock $order $children $registers] late early
    set target [dict get $late ""]
    set added {}
    set made {}
    foreach inst $order {
      if {![dict exists $late $inst]} {
        continue
      }
      lassign [dict get $parent $inst] driver iterm
      set above [expr {[dict exists $added $driver] ? [dict get $added $driver] : 0}]
      set stages [expr {int(floor(($target - [dict get $late $inst] - $above * $stage) / $stage))}]
      if {$stages < 1 || [dict get $early $inst] + $above * $stage >= $target - $window} {
        dict set added $inst $above
        continue
      }
      dict set added $inst [expr {$above + $stages}]
      set net [$iterm getNet]
      set box [$inst getBBox]
      $iterm disconnect
      for {set count 0} {$count < $stages} {incr count} {
        set buffer [odb::dbInst_create $block $balance_master clock_balance_${balance_stages}_buffer]
        set onward [odb::dbNet_create $block clock_balance_$balance_stages]
        $onward setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $onward
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend made $buffer
        set net $onward
        incr balance_stages
      }
      $iterm connect $net
    }
    estimate_parasitics -placement
    if {![llength $made]} {
      break
    }
    sta::worst_slack_cmd max
    set total 0.0
    foreach buffer $made {
      set total [expr {$total + [clock_arrival [iterm_pin [$buffer findITerm X]] $clock slow] - [clock_arrival [iterm_pin [$buffer findITerm A]] $clock slow]}]
    }
    set stage [expr {$total / [llength $made]}]
    puts [format "balance %s pass %d: %d stages of %.3f ns on average, latest register %.3f ns" $clock $pass [llength $made] [expr {$stage * 1e9}] [expr {$target * 1e9}]]
  }
  lassign [register_spread $clock] count least mean most
  puts [format "balance %s after: %d registers, %.3f to %.3f ns, mean %.3f ns" $clock $count [expr {$least * 1e9}] [expr {$most * 1e9}] [expr {$mean * 1e9}]]
}
puts "balance: $balance_dropped delay stages dropped, $balance_stages stages added"
detailed_placement
estimate_parasitics -placement

# SRAM taps
# A chain of tap buffers from a tree pin to the macro, evenly spaced along an x-then-y path. Returns what it made.
proc build_tap_chain {base hook_net hook_x hook_y x y stages inst pins} {
  global block tap_master
  set made {}
  set from $hook_net
  set along [expr {abs($x - $hook_x)}]
  set total [expr {$along + abs($y - $hook_y)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set walked [expr {$total * $stage / $stages}]
    if {$walked <= $along} {
      set point [list [expr {$hook_x + ($x >= $hook_x ? $walked : -$walked)}] $hook_y]
    } else {
      set rest [expr {$walked - $along}]
      set point [list $x [expr {$hook_y + ($y >= $hook_y ? $rest : -$rest)}]]
    }
    set buffer [odb::dbInst_create $block $tap_master ${base}_clock_tap_$stage]
    set net [odb::dbNet_create $block ${base}_clock_$stage]
    $net setSigType CLOCK
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    lappend made $buffer $net
    set from $net
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $from
  }
  return $made
}

proc remove_tap_chain {made} {
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set lead [expr {$sram_clock_lead * 1e-9}]
set tolerance [expr {$sram_tap_tolerance * 1e-9}]
set offsets {}
foreach sram $srams {
  lassign $sram inst pins root
  set clock ""
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set clock [get_name [lindex [get_property [iterm_pin $iterm] clocks] 0]]
      break
    }
  }
  if {$clock eq ""} {
    error "no clock reaches the old clock net of [$inst getName]"
  }
  sta::worst_slack_cmd max

  # interface registers: wired straight to a signal pin of the macro
  set interface {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in {D Q} && [string match sg13g2_*df* [[[$other getInst] getMaster] getName]]} {
        dict set interface [[$other getInst] getName] [$other getInst]
      }
    }
  }
  if {![dict size $interface]} {
    error "[$inst getName] has no register wired to its pins"
  }
  set interface_pins [lmap register [dict values $interface] { iterm_pin [$register findITerm CLK] }]
  set sum 0.0
  foreach pin $interface_pins {
    set sum [expr {$sum + [clock_arrival $pin $clock slow]}]
  }
  set target [expr {$sum / [llength $interface_pins] - $lead}]

  # the chain ends in the row just outside the keep-out, below the pin in R0 and above it in MX
  set first [[$inst findITerm [lindex $pins 0]] getBBox]
  set box [$inst getBBox]
  set x [expr {([$first xMin] + [$first xMax]) / 2}]
  set halo [expr {round($macro_halo * $dbu)}]
  set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $halo : [$box yMin] - $halo - [$tap_master getHeight]}]
  regsub -all {\W+} [$inst getName] _ base

  # candidate points: pins of ungated tree nets, with their arrival before any tap from the SRAM's old net that can take one more load
  set candidates {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set loads {}
    set buffered {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffered $iterm
      }
    }
    if {![llength $loads] || [llength $buffered] != [llength $loads]} {
      continue
    }
    foreach iterm $buffered {
      set onward [[[$iterm getInst] findITerm X] getNet]
      if {$onward ne "NULL"} {
        lappend pending $onward
      }
    }
    if {[llength $loads] < $cts_cluster_size} {
      foreach iterm $loads {
        set pin_box [[$iterm getInst] getBBox]
        set hook_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set hook_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        lappend candidates [list $net $iterm [expr {abs($hook_x - $x) + abs($hook_y - $y)}] $hook_x $hook_y \
          [clock_arrival [iterm_pin $iterm] $clock slow]]
      }
    }
  }
  if {![llength $candidates]} {
    error "no tree net can take a tap for [$inst getName]"
  }

  # Each try picks a point and a number of stages, and the next one corrects the stage delay by what the last one measured.
  set stage_delay [expr {$sram_tap_stage_delay * 1e-9}]
  set stage_length [expr {$sram_tap_stage_length * $dbu}]
  set tried {}
  set chain {}
  set best ""
  for {set round 0} {$round < $sram_tap_tries} {incr round} {
    set choice ""
    set error_best ""
    foreach candidate $candidates {
      lassign $candidate net iterm distance hook_x hook_y hook
      set least [expr {max(1, int(ceil($distance / $stage_length)))}]
      set stages [expr {min($sram_tap_stages_max, max($least, round(($target - $hook) / $stage_delay)))}]
      if {[dict exists $tried [$iterm getId],$stages]} {
        continue
      }
      set error [expr {abs($hook + $stages * $stage_delay - $target) + $sram_tap_penalty * 1e-9 * $distance / $dbu / 100.0}]
      if {$error_best eq "" || $error < $error_best} {
        set error_best $error
        set choice [list {*}$candidate $stages]
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net iterm distance hook_x hook_y hook stages
    dict set tried [$iterm getId],$stages 1
    remove_tap_chain $chain
    set chain [build_tap_chain $base $net $hook_x $hook_y $x $y $stages $inst $pins]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [clock_arrival [iterm_pin [$inst findITerm [lindex $pins 0]]] $clock slow]
    set hook_now [clock_arrival [iterm_pin $iterm] $clock slow]
    set stage_delay [expr {($arrival - $hook_now) / $stages}]
    puts [format "tap [$inst getName] try %d: [$net getName], %.0f um, %d stages, tree %.3f ns, macro %.3f ns, target %.3f ns" \
      $round [expr {double($distance) / $dbu}] $stages [expr {$hook_now * 1e9}] [expr {$arrival * 1e9}] [expr {$target * 1e9}]]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $choice]
    }
    if {abs($arrival - $target) <= $tolerance} {
      break
    }
  }
  lassign $best arrival choice
  if {$choice ne [list $net $iterm $distance $hook_x $hook_y $hook $stages]} {
    lassign $choice net iterm distance hook_x hook_y hook stages
    remove_tap_chain $chain
    set chain [build_tap_chain $base $net $hook_x $hook_y $x $y $stages $inst $pins]
    estimate_parasitics -placement
  }
  lappend offsets [list $inst $pins $clock $interface_pins $net]
}

# Tree cells spaced apart
# Below Metal4 a trunk may only run within its pin windows, so where windows of two trunk nets meet, one trunk can
# take the other's window. Each tree cell is padded by as far as its trunk pins' windows reach past its sides, and
# no two padded tree cells may overlap in x in one row or in rows near enough for their windows to meet.
# Cells keep their place in order of position where they can, and otherwise take the nearest free place.
proc padded_free {taken index left right reach_rows} {
  for {set row [expr {$index - $reach_rows}]} {$row <= $index + $reach_rows} {incr row} {
    if {![dict exists $taken $row]} {
      continue
    }
    foreach span [dict get $taken $row] {
      if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
        return 0
      }
    }
  }
  return 1
}

set reach [expr {round($clock_trunk_pin_reach * $dbu)}]
set rows_by_index {}
set row_height ""
set row_bottom ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$row_height eq ""} {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set row_bottom [$box yMin]
  }
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_index [expr {([$box yMin] - $row_bottom) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# The sizes are checked again once the cells stand apart, and a cell raised then is spaced again with its new width.
for {set spacing_pass 0} {1} {incr spacing_pass} {
  set tree_cells {}
  foreach entry [clock_tree_nets] {
    lassign $entry net trunk
    if {!$trunk} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict lappend tree_cells [[$iterm getInst] getId] $iterm
    }
  }
  set spacing {}
  set overhang_y 0
  foreach id [dict keys $tree_cells] {
    set inst [[lindex [dict get $tree_cells $id] 0] getInst]
    set box [$inst getBBox]
    set left 0
    set right 0
    foreach iterm [dict get $tree_cells $id] {
      set pin [$iterm getBBox]
      set left [expr {max($left, $reach - ([$pin xMin] - [$box xMin]))}]
      set right [expr {max($right, $reach - ([$box xMax] - [$pin xMax]))}]
      set overhang_y [expr {max($overhang_y, $reach - ([$pin yMin] - [$box yMin]), $reach - ([$box yMax] - [$pin yMax]))}]
    }
    set pad_left [expr {$left > 0 ? $left / $site_width + 1 : 0}]
    set pad_right [expr {$right > 0 ? $right / $site_width + 1 : 0}]
    lappend spacing [list $inst [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}] $pad_left $pad_right]
  }
  set row_reach [expr {2 * $overhang_y / $row_height + 1}]
  puts "[llength $spacing] tree cells, windows of [format %.2f $clock_trunk_pin_reach] um meet up to $row_reach rows away"

  set taken {}
  set moved 0
  set moved_total 0.0
  set moved_most 0.0
  set search_rows [expr {round($clock_tree_cell_search / double($row_height) * $dbu)}]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $spacing]] {
    lassign $entry inst x y width pad_left pad_right
    set index [expr {($y - $row_bottom) / $row_height}]
    set best ""
    for {set offset 0} {$offset <= $search_rows} {incr offset} {
      foreach candidate_row [lsort -unique [list [expr {$index - $offset}] [expr {$index + $offset}]]] {
        if {![dict exists $rows_by_index $candidate_row]} {
          continue
        }
        set dy [expr {abs($candidate_row - $index) * $row_height}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
          continue
        }
        # candidate places: where it stands, and against either side of every padded cell in reach
        set places [list $x]
        for {set row [expr {$candidate_row - $row_reach}]} {$row <= $candidate_row + $row_reach} {incr row} {
          if {[dict exists $taken $row]} {
            foreach span [dict get $taken $row] {
              lappend places [expr {[lindex $span 1] + $pad_left * $site_width}] [expr {[lindex $span 0] - $pad_right * $site_width - $width}]
            }
          }
        }
        foreach segment [dict get $rows_by_index $candidate_row] {
          lassign $segment start end orient
          foreach place $places {
            set place [expr {$start + (($place - $start + ($place >= $x ? $site_width - 1 : 0)) / $site_width) * $site_width}]
            if {$place < $start || $place + $width > $end} {
              continue
            }
            set cost [expr {$dy + abs($place - $x)}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
              continue
            }
            if {[padded_free $taken $candidate_row [expr {$place - $pad_left * $site_width}] \
                  [expr {$place + $width + $pad_right * $site_width}] $row_reach]} {
              set best [list $cost $place $candidate_row $orient]
            }
          }
        }
      }
      if {$best ne "" && [lindex $best 0] <= ($offset + 1) * $row_height} {
        break
      }
    }
    if {$best eq ""} {
      error "no free place for tree cell [$inst getName] within $clock_tree_cell_search um"
    }
    lassign $best cost place row orient
    # a cell spaced in an earlier pass is firm
    $inst setPlacementStatus PLACED
    dict lappend taken $row [list [expr {$place - $pad_left * $site_width}] [expr {$place + $width + $pad_right * $site_width}]]
    set new_y [expr {$row_bottom + $row * $row_height}]
    if {$place != $x || $new_y != $y} {
      $inst setOrient $orient
      incr moved
      set distance [expr {double($cost) / $dbu}]
      set moved_total [expr {$moved_total + $distance}]
      set moved_most [expr {max($moved_most, $distance)}]
    }
    $inst setLocation $place $new_y
    $inst setPlacementStatus FIRM
    # by the database object, since set_placement_padding looks names up and loses their escapes
    dpl::set_padding_inst $inst $pad_left $pad_right
  }
  puts [format "tree cells moved: %d of %d, %.1f um on average, %.1f um at most" $moved [llength $spacing] \
    [expr {$moved ? $moved_total / $moved : 0}] $moved_most]
  detailed_placement
  estimate_parasitics -placement
  if {![size_tree_cells [tree_cell_kinds]]} {
    break
  }
  if {$spacing_pass == 2} {
    error "tree cells still over their design slew after three spacing passes"
  }
}

# clock tree built: port budgets count from the mean arrival at the registers
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $reports/6_cts_pre_repair_slack.txt

# The scan enable and test mode are set free so that the shift paths, which share the tree, get their hold repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $timing_dont_use
unset_dont_use $hold_cells
set hold_before [rsz::hold_buffer_count]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# delay cells are slow to switch, and some drive SRAM inputs with their 0.6 ns limit
repair_design -slew_margin $repair_margin -cap_margin $repair_margin -max_wire_length $repair_max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "hold buffers [expr {[rsz::hold_buffer_count] - $hold_before}]"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# trunks under the double rule, leaves on the default one
create_ndr -name $clock_trunk_rule -width [concat {*}[lmap layer $clock_trunk_rule_layers { list $layer *2 }]] \
  -spacing [concat {*}[lmap layer $clock_trunk_rule_layers { list $layer *2 }]]
set trunks 0
set leaves 0
foreach entry [clock_tree_nets] {
  lassign $entry net trunk
  if {$trunk} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunks
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
puts "$trunks trunk nets on $clock_trunk_rule, $leaves leaf nets on the default rule"

save_stage 6_cts

# reports at placement parasitics
report_corner_slack $reports/6_cts_slack.txt
sta::worst_slack_cmd max
set report [open $reports/6_cts_sram_clocks.txt w]
puts $report [format "%-50s %-11s %-40s %8s %10s %10s %9s %9s" sram pins tap corner sram_ns registers_ns offset_ns hold_bufs]
foreach entry $offsets {
  lassign $entry inst pins clock interface_pins net
  set sram_pin [iterm_pin [$inst findITerm [lindex $pins 0]]]
  # hold buffers on nets into the macro
  set buffers 0
  foreach iterm [$inst getITerms] {
    set net_in [$iterm getNet]
    if {$net_in eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net_in getITerms] {
      if {[$other isOutputSignal] && [string match hold* [[$other getInst] getName]]} {
        incr buffers
      }
    }
  }
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $interface_pins {
      set sum [expr {$sum + [clock_arrival $pin $clock $corner]}]
    }
    set registers [expr {$sum / [llength $interface_pins]}]
    set sram [clock_arrival $sram_pin $clock $corner]
    puts $report [format "%-50s %-11s %-40s %8s %10.3f %10.3f %9.3f %9d" [$inst getName] [join $pins ,] [$net getName] $corner \
      [expr {$sram * 1e9}] [expr {$registers * 1e9}] [expr {($registers - $sram) * 1e9}] $buffers]
  }
}
close $report
puts [exec cat $reports/6_cts_sram_clocks.txt]

set report [open $reports/6_cts_balance.txt w]
puts $report [format "%-10s %9s %8s %8s %8s %8s" clock registers min_ns mean_ns max_ns spread_ns]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  lassign [register_spread $clock] count least mean most
  puts $report [format "%-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock $count [expr {$least * 1e9}] [expr {$mean * 1e9}] \
    [expr {$most * 1e9}] [expr {($most - $least) * 1e9}]]
}
close $report
puts [exec cat $reports/6_cts_balance.txt]

report_clock_skew > $reports/6_cts_clocks.txt
report_clock_latency >> $reports/6_cts_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_cts_clocks.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/6_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/6_cts_paths.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/6_cts_paths.txt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/6_cts_paths.txt
