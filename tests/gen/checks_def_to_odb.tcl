# run: CHECKS_DEF=FILE.def CHECKS_OUT=FOLDER openroad -no_init -exit tests/gen/checks_def_to_odb.tcl
# Writes FOLDER/FILE.odb and its parasitics FOLDER/FILE.spef.

set def $::env(CHECKS_DEF)
set out $::env(CHECKS_OUT)
set name [file rootname [file tail $def]]
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $def
write_db $out/$name.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$name.spef
