source $::env(FLOW_DIR)/kit.tcl

# Extraction drops the router's patches, so it runs on a copy in a session of its own, and the hold ECO reads
# only the SPEFs. Slow and fast take the spread that the final stage gives them.
read_views slow
set source $::env(ECO_SOURCE)
read_db $build/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
file mkdir $build/eco
write_spef $build/eco/${source}_typ.spef
set nominal [open $build/eco/${source}_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} $extraction_spread {
  set spef [open $build/eco/${source}_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $spef
}
