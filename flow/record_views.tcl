set script [info script]

# clk_fec to msc_valid, rise and fall
proc arrivals {source} {
  set times {}
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -path_delay max -rise_from [get_clocks clk_fec] -${edge}_to [get_ports msc_valid]] 0]
    if {$end eq ""} {
      fail "$source has no path from clk_fec to a $edge at msc_valid"
    }
    lappend times [expr {[$end data_arrival_time] * 1e9}]
  }
  return $times
}

# The shipped model is timed in sta on a wrapper of its own, since the OpenROAD session holds the block under the
# same name and cannot place a cell that has no LEF.
if {[info commands ::ord::get_db] eq ""} {
  set record record_views
  proc fail {message} {
    global record
    puts "$record: FAIL $message"
    exit 1
  }

  set model $::env(MODEL)
  set top $::env(TOP)
  set records $::env(BUILD)/records
  file mkdir $records
  if {[catch {read_liberty $model} message]} {
    fail "cannot read $model: $message"
  }
  set cell [sta::find_liberty_cell $top]
  if {$cell eq "NULL"} {
    fail "$model has no cell $top"
  }
  foreach port {clk_fec msc_valid} {
    if {[$cell find_liberty_port $port] eq "NULL"} {
      fail "$model has no pin $port"
    }
  }

  # wrapper around the model
  set wrapper $records/views_model.v
  set out [open $wrapper w]
  puts $out "module views_model (clk_fec, msc_valid);"
  puts $out "  input clk_fec;"
  puts $out "  output msc_valid;"
  puts $out "  $top model (.clk_fec(clk_fec), .msc_valid(msc_valid));"
  puts $out "endmodule"
  close $out
  if {[catch {read_verilog $wrapper; link_design views_model} message]} {
    fail "cannot link $wrapper on $model: $message"
  }

  # The clock is propagated, because with an ideal clock sta leaves out the model's own clock tree path. Its slew
  # is zero, as when the model was written without the SDC's driving cells. The tables index the load alone, so
  # the slew does not change the arc.
  create_clock -name clk_fec -period 11.428 [get_ports clk_fec]
  set_propagated_clock [all_clocks]
  set_input_transition 0 [get_ports clk_fec]
  set_load 0.020 [get_ports msc_valid]
  set_output_delay 0 -clock clk_fec [get_ports msc_valid]
  lassign [arrivals $model] rise fall
  set pin [get_property [get_lib_pins $top/msc_valid] capacitance]
  puts "$record: model rise [format %.3f $rise] fall [format %.3f $fall] pin_pf $pin"
  exit
}

set record record_views
set with_parasitics 1
source $::env(FLOW_DIR)/record_session.tcl

set top $::env(TOP)
set shipped $build/views/${top}_$mode.sdc
set model $build/views/${top}_$corner.lib
foreach file [concat $shipped [expr {$corner eq "slow" ? $model : ""}]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# worst slack of each group
proc worst_slacks {constraints} {
  set clock [get_clocks clk_fec]
  set outputs [all_outputs]
  set registers [all_registers -clock clk_fec -clock_pins]
  if {![llength $registers] || ![llength $outputs]} {
    fail "no clk_fec register or no output port with $constraints"
  }

  # Output ports on clk_fec also end paths from registers, so they are stepped over.
  set searches [list \
    registers [list -from $registers -to $clock -group_path_count [expr {[llength $outputs] + 1}]] \
    inputs [list -from [all_inputs -no_clocks] -group_path_count 1] \
    outputs [list -to $outputs -group_path_count 1]]
  set found {}
  foreach {side delay} {setup max hold min} {
    foreach {group options} $searches {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay {*}$options -endpoint_path_count 1 -sort_by_slack] {
        set pin [$end pin]
        if {$group eq "registers" && [$pin is_top_level_port]} {
          continue
        }
        set slack [$end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
          fail "unparsed slack '$slack' at [get_full_name $pin] with $constraints"
        }
        set worst [list [expr {$slack * 1e9}] [get_full_name $pin]]
        break
      }
      if {$worst eq ""} {
        fail "no $side path of the group $group with $constraints"
      }
      dict set found $group $side $worst
    }
  }
  return $found
}

# Clearing the timer drops every constraint and the parasitics but keeps the netlist and Liberty, so the SPEF is
# read again and must annotate as many drivers as before. Sign-off's sdc.tcl keeps its own list of ports whose
# input delay had a reference pin and refuses to set them again, so that list is emptied with the timer.
proc read_again {constraints} {
  global parasitics unannotated
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics again: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != $unannotated} {
    fail "$parasitics read again leaves [expr {[info exists count] ? $count : "an unknown count of"}] drivers unannotated, not $unannotated"
  }
  if {[catch {read_checked_sdc $constraints} message]} {
    fail $message
  }
}

# mode SDC as the flow reads it, then the shipped one
set with_mode [worst_slacks $sdc]
read_again $shipped
set with_shipped [worst_slacks $shipped]

# slack table
set out [open $records/views_$corner.txt w]
puts $out "Worst slack of [$block getName] at corner $corner, mode $mode, from [file tail $database] and [file tail $parasitics]"
puts $out "with the mode SDC [file tail $sdc] and the shipped [file tail $shipped]"
puts $out ""
set columns "%-10s %-6s %8s %11s %8s  %-60s  %s"
puts $out [format $columns group side mode_ns shipped_ns diff_ns mode_end shipped_end]
foreach group {registers inputs outputs} {
  foreach side {setup hold} {
    lassign [dict get $with_mode $group $side] mode_slack mode_end
    lassign [dict get $with_shipped $group $side] shipped_slack shipped_end
    set mode_slack [format %.3f $mode_slack]
    set shipped_slack [format %.3f $shipped_slack]
    puts $out [format $columns $group $side $mode_slack $shipped_slack [format %+.3f [expr {$shipped_slack - $mode_slack}]] \
      $mode_end [expr {$shipped_end eq $mode_end ? "same" : $shipped_end}]]
  }
}
puts $out ""
puts $out "Registers are the paths from a clk_fec register or SRAM clock pin to a register, SRAM or clock gate on clk_fec."
puts $out "Inputs are the paths from every input port but the clocks, outputs those to every output port, on any clock."
puts $out "Slack is in ns with derates and uncertainty. diff_ns is the shipped slack less the mode slack."

# Liberty example at the slow corner
if {$corner eq "slow"} {
  set ::env(MODEL) $model
  if {[catch {exec sta -no_init -no_splash -exit $script 2>@1} output]} {
    if {![regexp -line {^record_views: FAIL (.*)$} $output -> message]} {
      set message [string trim $output]
    }
    fail "sta on the model: $message"
  }
  if {![regexp {model rise ([-\d.]+) fall ([-\d.]+) pin_pf ([\d.]+)} $output -> model_rise model_fall model_pin]} {
    fail "no model arc in the output of sta: [string trim $output]"
  }

  # The database is timed as the model was written, without driving cells or source latency. The shipped SDC
  # holds the clocks, loads and derates of the mode SDC, and reads without the search for the mean clock arrival.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  read_again $shipped
  set_clock_latency -source 0 [all_clocks]
  lassign [arrivals $database] derated_rise derated_fall
  unset_timing_derate
  lassign [arrivals $database] plain_rise plain_fall

  # arrival table
  puts $out ""
  puts $out "clk_fec to msc_valid at corner $corner into 20 fF, from the model [file tail $model] and from the database"
  puts $out ""
  set columns "%-30s %8s %8s"
  puts $out [format $columns source rise_ns fall_ns]
  puts $out [format $columns "model" $model_rise $model_fall]
  puts $out [format $columns "database without derates" [format %.3f $plain_rise] [format %.3f $plain_fall]]
  puts $out [format $columns "database with SDC derates" [format %.3f $derated_rise] [format %.3f $derated_fall]]
  puts $out ""
  puts $out "The model is timed by sta on a wrapper with a propagated clk_fec of zero slew and 20 fF on msc_valid, to which"
  puts $out "sta adds the [format %.1f [expr {$model_pin * 1000}]] fF of the model's own pin. The database is timed with its SPEF and the shipped SDC"
  puts $out "as the model was written, with the driving cells left out, the clocks propagated and no source latency."
}
close $out
puts [exec cat $records/views_$corner.txt]
puts "$record: PASS corner $corner, mode $mode"
