#!/bin/sh
# openroad takes no script arguments, so the shell hands them over in the environment \
export CLOCK_SLEW_ARGS="$*"; exec openroad -no_init -no_splash -threads 4 -exit "$0"

set usage "usage: checks/clock_slew.tcl -db ROUTED.odb -spef CORNER.spef -corner slow|typ|fast -sdc MODE.sdc -mode NAME \[-limit 0.6\] \[-settings flow/settings.tcl\]"

proc fail {message} {
  puts "clock_slew: FAIL $message"
  exit 1
}

# arguments
set here [file dirname [file normalize [info script]]]
array set option [list -limit 0.6 -settings $here/../flow/settings.tcl]
if {![info exists ::env(CLOCK_SLEW_ARGS)] || [llength $::env(CLOCK_SLEW_ARGS)] % 2} {
  fail $usage
}
foreach {key value} $::env(CLOCK_SLEW_ARGS) {
  if {$key ni {-db -spef -corner -sdc -mode -limit -settings}} {
    fail "unknown argument $key\n$usage"
  }
  set option($key) $value
}
foreach key {-db -spef -corner -sdc -mode} {
  if {![info exists option($key)]} {
    fail "$key is missing\n$usage"
  }
}
foreach key {-db -spef -sdc -settings} {
  if {![file readable $option($key)]} {
    fail "cannot read $option($key) ($key)"
  }
}
if {![string is double -strict $option(-limit)]} {
  fail "limit $option(-limit) is not a number"
}
set limit $option(-limit)
set corner $option(-corner)
set mode $option(-mode)

# the flow's own Liberty list for the corner, cells and macros
source $option(-settings)
if {[catch {liberty_files $corner} libraries]} {
  fail "no Liberty files for corner $corner: $libraries"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  puts "clock_slew: liberty $library"
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

puts "clock_slew: database $option(-db)"
if {[catch {read_db $option(-db)} message]} {
  fail "cannot read $option(-db): $message"
}
puts "clock_slew: parasitics $option(-spef)"
if {[catch {read_spef $option(-spef)} message]} {
  fail "cannot read $option(-spef): $message"
}

# the SDCs of this flow time propagated clocks once the tree is built
puts "clock_slew: constraints $option(-sdc) (mode $mode)"
set ::clock_tree_built 1
if {[catch {read_sdc $option(-sdc)} message]} {
  fail "cannot read $option(-sdc): $message"
}
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} {
  fail "$option(-sdc) defines no clock"
}
puts "clock_slew: clocks [join $clocks {, }]"

# clock network: ports, tree cells, gates, muxes and the clock pins they feed
set network {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend network [list $port [get_full_name $port] port port]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set kind tree
  if {[get_property $pin is_register_clock]} {
    set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "register"}]
  }
  lappend network [list $pin [get_full_name $pin] $master $kind]
}
foreach kind {port tree register macro} {
  set count($kind) [llength [lsearch -all -index 3 $network $kind]]
}
puts "clock_slew: clock network pins [llength $network] (ports $count(port), tree $count(tree), register clock $count(register), macro clock $count(macro))"
if {!$count(register)} {
  fail "no register clock pin is reached from the clocks of $option(-sdc)"
}

# every connected driver on the clock network must carry extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set connected {}
foreach entry $network {
  lassign $entry object name master
  if {$master eq "port"} {
    dict set connected $name 1
  } elseif {[get_property $object direction] ne "input" && [[sta::sta_to_db_pin $object] getNet] ne "NULL"} {
    dict set connected $name 1
  }
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $connected $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] clock drivers have no parasitics in $option(-spef), first [lindex $unannotated 0]"
}

# slews, in ns as the limit is
if {abs([sta::unit_scale time] / 1e-9 - 1.0) > 1e-3} {
  fail "the Liberty time unit is not 1 ns"
}
set measured {}
foreach entry $network {
  lassign $entry object name master kind
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name ($slew)"
  }
  lappend measured [list $name $master $kind $slew]
}
set measured [lsort -real -decreasing -index 3 $measured]

puts "clock_slew: worst clock pins at corner $corner, mode $mode"
puts [format "clock_slew:   %-60s %-34s %-9s %9s" pin cell kind "slew ns"]
foreach entry [lrange $measured 0 9] {
  lassign $entry name master kind slew
  puts [format "clock_slew:   %-60s %-34s %-9s %9.3f" $name $master $kind $slew]
}

set over {}
foreach entry $measured {
  if {[lindex $entry 3] > $limit} {
    lappend over $entry
  }
}
set worst [lindex $measured 0 3]
if {[llength $over]} {
  fail [format "corner %s mode %s: %d clock pins over %.3f ns, worst %.3f ns at %s" $corner $mode [llength $over] $limit $worst [lindex $measured 0 0]]
}
puts [format "clock_slew: PASS corner %s mode %s: worst %.3f ns of %.3f ns over %d pins" $corner $mode $worst $limit [llength $measured]]
