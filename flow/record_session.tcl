source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/timing.tcl

proc fail {message} {
  global record
  puts "$record: FAIL $message"
  exit 1
}

proc format_ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# one corner and one mode a session, since a view with several corners mixes them
set corner $::env(CORNER)
set mode $::env(MODE)
set records $build/records
file mkdir $records
set database $build/6_final.odb
set parasitics [expr {$with_parasitics ? "$build/6_final_$corner.spef" : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(FLOW_DIR)/sdc/$mode.sdc"}]
foreach file [concat $database $parasitics $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {read_views $corner} message]} {
  fail "no Liberty for corner $corner: $message"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
if {$with_parasitics && [catch {read_spef $parasitics} message]} {
  fail "cannot read $parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {read_checked_sdc $sdc} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clock_names $::env(RECORD_CLOCKS)
foreach name $clock_names {
  if {[get_clocks -quiet $name] eq ""} {
    fail "$sdc defines no clock $name"
  }
}

if {!$with_parasitics} {
  puts "$record: $database, $sdc, corner $corner, no parasitics"
  return
}

# Every connected driver must carry parasitics. The tree builder's dummy loads and the unused SRAM outputs drive
# no net and are the only ones that the SPEF leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in the annotation report"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unparsed line in the annotation report: $name"
  }
  set connected [expr {[$pin net] ne "NULL"}]
  if {$connected} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] connected drivers have no parasitics in $parasitics, first [lindex $missing 0]"
}

puts "$record: $database, $parasitics, $sdc, corner $corner"
