source $::env(FLOW_DIR)/kit.tcl

read_views slow
read_db $build/3_macros_pins.odb

# supply nets: the SRAM array and periphery both run on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, and TopMetal1 straps over the whole block that carry its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top1_width -pitch $strap_top1_pitch -offset $strap_top1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAM supply pins run north-south on Metal4, so only east-west Metal5 stripes over each macro reach them.
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net one connected grid
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are on no net:\n[join [lrange $loose 0 19] \n]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}

save_stage 4_pdn
