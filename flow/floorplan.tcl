source $::env(FLOW_DIR)/kit.tcl

read_layouts
read_views slow
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_checked_sdc $::env(SDC_FUNC)

# Flops are swapped for their scan twins here, before the grid, since scan_replace crashes on IHP once the grid exists.
scan_replace

# one tie cell for each load, and no synthesis buffers, before the area is counted
repair_tie_fanout [join $tie_low_cell /]
repair_tie_fanout [join $tie_high_cell /]
remove_buffers

# outline from the synthesized area at the fixed aspect and notch
lassign [areas] cell_area macro_area
set fill_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set l_area_target [expr {($cell_area + $macro_area) / $utilization_target}]
set area_height [expr {sqrt($l_area_target / ($fill_share * $outline_aspect))}]

# the south row of three banks and the free edge for the output pins set the least width
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set strip_width [expr {3 * $bank_width + 2 * $bank_gap + $output_edge_min + 2 * $core_margin_x}]
set derived_width [expr {max($outline_aspect * $area_height, $strip_width)}]
set derived_width [expr {ceil($derived_width / $outline_grid_x) * $outline_grid_x}]
set derived_height [expr {ceil($derived_width / $outline_aspect / $outline_grid_y) * $outline_grid_y}]

if {[llength $frozen_outline]} {
  lassign $frozen_outline width height
  set outline_source frozen
} else {
  set width $derived_width
  set height $derived_height
  set outline_source derived
}
set notch_x [expr {round((1.0 - $notch_width_share) * $width / $outline_grid_x) * $outline_grid_x}]
set notch_y [expr {round((1.0 - $notch_height_share) * $height / $outline_grid_y) * $outline_grid_y}]
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

# The core edge under the notch goes down onto a row boundary. initialize_floorplan rounds it up to the next
# row, whose top rail then sits 0.2 um from the notch obstruction, where pdngen draws no rail and the TopMetal1
# straps do not reach. The cells of that row then hang on their own abutted rails.
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $site]
  if {$core_site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$core_site getHeight]) / $dbu}]
set core_notch_rows [expr {int(floor(($notch_y - 2 * $core_margin_y) / $row_height + 1e-6))}]
set core_notch_y [expr {round(($core_margin_y + $core_notch_rows * $row_height) * $dbu) / double($dbu)}]

# l-shaped die and core, the notch cut out of the north-east corner
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $core_margin_x $core_margin_y \
  [expr {$width - $core_margin_x}] $core_margin_y \
  [expr {$width - $core_margin_x}] $core_notch_y \
  [expr {$notch_x - $core_margin_x}] $core_notch_y \
  [expr {$notch_x - $core_margin_x}] [expr {$height - $core_margin_y}] \
  $core_margin_x [expr {$height - $core_margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core

foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# notch kept clear of cells, wires and straps
set block [ord::get_db_block]
set notch_box [lmap value [list $notch_x $notch_y $width $height] { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# repair_tie_fanout puts each tie beside a load that has no place yet, so the ties are left to the placer too.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# report
set report [open $reports/floorplan.txt w]
puts $report [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %12.1f %12.1f" derived_outline_um $derived_width $derived_height]
puts $report [format "%-24s %12.1f %12.1f %s" outline_um $width $height $outline_source]
puts $report [format "%-24s %12.1f %12.1f" notch_corner_um $notch_x $notch_y]
puts $report [format "%-24s %12.1f" l_area_um2 $l_area]
puts $report [format "%-24s %12.4f" utilization [expr {($cell_area + $macro_area) / $l_area}]]
close $report
puts [exec cat $reports/floorplan.txt]

save_stage 2_floorplan
