#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in the environment \
export IR_ESTIMATE_ARGS="$*"; exec openroad -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: flow/ir_estimate.tcl PLACED.odb OUT_DIR"
if {![info exists ::env(IR_ESTIMATE_ARGS)] || [llength $::env(IR_ESTIMATE_ARGS)] != 2} {
  puts $usage
  exit 1
}
lassign $::env(IR_ESTIMATE_ARGS) database out_dir
set here [file dirname [file normalize [info script]]]
set ::env(FLOW_DIR) $here
set ::env(BUILD) $out_dir
set ::env(THREADS) 4
source $here/kit.tcl

read_db $database

# Fill closes the gaps in the rows, since a cell on a row edge without a rail reaches the grid only through its
# neighbours.
filler_placement $fill_cells
global_connect
read_views typ
read_checked_sdc $here/sdc/func.sdc
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Inputs toggle at the tool's default activity. Total power differs from sign-off, so only the two nets
# and the two databases compare with each other.
set_power_activity -input -activity 0.1
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
}
