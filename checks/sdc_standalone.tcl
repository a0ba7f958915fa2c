#!/bin/sh
# sta takes no script arguments, so the shell hands them over in the environment \
export SDC_STANDALONE_ARGS="$*"; exec sta -no_init -no_splash -exit "$0"

set usage "usage: checks/sdc_standalone.tcl -sdc MODE.sdc -netlist NETLIST.v -top NAME \[-corner slow\] \[-settings flow/settings.tcl\]"

proc fail {message} {
  puts "sdc_standalone: FAIL $message"
  exit 1
}

# arguments
set here [file dirname [file normalize [info script]]]
array set option [list -corner slow -settings $here/../flow/settings.tcl]
if {![info exists ::env(SDC_STANDALONE_ARGS)] || [llength $::env(SDC_STANDALONE_ARGS)] % 2} {
  fail $usage
}
foreach {key value} $::env(SDC_STANDALONE_ARGS) {
  if {$key ni {-sdc -netlist -top -corner -settings}} {
    fail "unknown argument $key\n$usage"
  }
  set option($key) $value
}
foreach key {-sdc -netlist -top} {
  if {![info exists option($key)]} {
    fail "$key is missing\n$usage"
  }
}
foreach key {-sdc -netlist -settings} {
  if {![file readable $option($key)]} {
    fail "cannot read $option($key) ($key)"
  }
}
set sdc $option(-sdc)
set faults {}

# text: nothing sourced, no path of this machine, no Tcl variable or command left to resolve
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set number 0
foreach line $lines {
  incr number
  set code [string trim [regsub {(^|;)\s*#.*$} $line {}]]
  if {$code eq ""} {
    continue
  }
  if {[regexp {(^|[;\[\s])source\s} $code]} {
    lappend faults "line $number sources a file: $code"
  }
  if {[regexp {(^|[\s\{\"'=])(/|~/)[^\s\}]*} $code path]} {
    lappend faults "line $number names an absolute path: $code"
  }
  if {[regexp {\$} $code]} {
    lappend faults "line $number uses a Tcl variable: $code"
  }
  if {[regexp {\[\s*(exec|open|file|at_mean_arrival|mean_clock_arrival)\s} $code]} {
    lappend faults "line $number calls a procedure of the flow or the shell: $code"
  }
}

# read back on the netlist at one corner, where any warning counts
source $option(-settings)
if {[catch {liberty_files $option(-corner)} libraries]} {
  fail "no Liberty files for corner $option(-corner): $libraries"
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $option(-netlist)} message] || [catch {link_design $option(-top)} message]} {
  fail "cannot link $option(-top) from $option(-netlist): $message"
}
puts "sdc_standalone: netlist $option(-netlist), corner $option(-corner)"

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  lappend faults "read_sdc stops: $message"
}
foreach line [split $said \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend faults "read_sdc says: $line"
  }
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  lappend faults "no clock is defined"
}
puts "sdc_standalone: $sdc: [llength $lines] lines, clocks [join $clocks {, }]"

foreach text [lrange $faults 0 19] {
  puts "sdc_standalone:   $text"
}
if {[llength $faults] > 20} {
  puts "sdc_standalone:   and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  fail "$sdc does not stand alone: [llength $faults] faults"
}
puts "sdc_standalone: $sdc stands alone and reads back cleanly"
