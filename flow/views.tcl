source $::env(FLOW_DIR)/kit.tcl

set views $build/views
file mkdir $views

# abstract: the notch loses its blockage and obstructions first, so that the LEF shows it outside the block
if {![info exists ::env(CORNER)]} {
  read_db $build/6_final.odb
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSystemReserved] && [$box xMax] == [[$block getDieArea] xMax] && [$box yMax] == [[$block getDieArea] yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  write_abstract_lef $views/$::env(TOP).lef
  exit
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_views $corner
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

# The model would count the clock port's driving cell into every arc, so the SDC's driving cells are left out here.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
