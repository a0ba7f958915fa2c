source $::env(FLOW_DIR)/kit.tcl

read_views slow
read_db $build/7_3_eco.odb

# plain fill, since IHP's decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF are written before extraction, which drops the router's patches. The DEF goes without
# the notch's routing obstructions, which have no layer in the stream.
save_stage 6_final
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# The kit's rules are nominal. Slow and fast take its capacitance 12% up and down, the spread of its other rule sets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final_typ.spef
set nominal [open $build/6_final_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} $extraction_spread {
  set spef [open $build/6_final_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $spef
}
