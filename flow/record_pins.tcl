set record record_pins
set with_parasitics 0
source $::env(FLOW_DIR)/record_session.tcl

set dbu [$block getDbUnitsPerMicron]

# edges of the outline, named by the side of the block they face
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
  lappend xs [$point getX]
  lappend ys [$point getY]
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set edges {}
foreach first $corners second [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $first x0 y0
  lassign $second x1 y1
  if {$y0 == $y1} {
    set name [expr {$y0 == $y_low ? "south" : $y0 == $y_high ? "north" : "notch south"}]
  } else {
    set name [expr {$x0 == $x_low ? "west" : $x0 == $x_high ? "east" : "notch west"}]
  }
  lappend edges [list $name $x0 $y0 $x1 $y1]
}

proc side_of {box} {
  global edges
  foreach edge $edges {
    lassign $edge name x0 y0 x1 y1
    if {$y0 == $y1 && ([$box yMin] == $y0 || [$box yMax] == $y0) \
        && [$box xMin] >= min($x0, $x1) && [$box xMax] <= max($x0, $x1)} {
      return $name
    }
    if {$x0 == $x1 && ([$box xMin] == $x0 || [$box xMax] == $x0) \
        && [$box yMin] >= min($y0, $y1) && [$box yMax] <= max($y0, $y1)} {
      return $name
    }
  }
  return ""
}

# budgets as the timer holds them, from the constraints written back out
set written $records/pins_$mode.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set budget {}
set bound {}
set held {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value clock options ports]} {
    set sides [expr {[string match "*-min*" $options] ? "min" : [string match "*-max*" $options] ? "max" : "min max"}]
    foreach port $ports {
      foreach limit $sides {
        dict set budget $port clock $clock
        dict set budget $port $direction $limit $value
      }
    }
  } elseif {[regexp {^set_max_delay .*-from \[list (.*)\] (\S+)$} $line -> sources value] ||
            [regexp {^set_max_delay .*-from (\[get_ports \{[^\}]+\}\]) (\S+)$} $line -> sources value]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $sources] {
      dict set bound $port $value
    }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
    dict set held $port $value
  } elseif {[regexp {^set_(input|output)_delay} $line]} {
    fail "unparsed line in $written: $line"
  }
}

set clock_ports {}
foreach name $clock_names {
  dict set clock_ports [get_full_name [lindex [get_property [get_clocks $name] sources] 0]] $name
}
set pins {}
set supplies {}
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        lappend supplies [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set side [side_of $box]
      if {$side eq ""} {
        fail "$name lies on no edge of the outline"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[dict exists $clock_ports $name]} {
        set clock [dict get $clock_ports $name]
        set limit "clock"
      } elseif {[dict exists $bound $name] && [dict exists $budget $name clock]} {
        set clock [dict get $budget $name clock]
        set limit "async, max [format %.3f [dict get $bound $name]]"
      } elseif {[dict exists $budget $name input max]} {
        set clock [dict get $budget $name clock]
        set limit [format "in %.3f / %.3f" [dict get $budget $name input max] [dict get $budget $name input min]]
      } elseif {[dict exists $budget $name output max]} {
        set clock [dict get $budget $name clock]
        set limit [format "out %.3f / %.3f" [dict get $budget $name output max] [dict get $budget $name output min]]
      } elseif {[dict exists $held $name]} {
        set clock "-"
        set limit "held at [dict get $held $name]"
      } else {
        fail "$name has no clock or budget in $sdc"
      }
      lappend pins [list $name [string tolower [$port getIoType]] $side $layer $x $y $clock $limit]
    }
  }
}
if {![llength $pins]} {
  fail "$database has no signal pins"
}

# buses in one row, along their edge
set groups {}
foreach pin $pins {
  lassign $pin name direction side layer x y clock limit
  regsub {\[\d+\]$} $name {} base
  set key [list $base $direction $side $layer $clock $limit]
  dict lappend groups $key [expr {$side in {south north "notch south"} ? $x : $y}]
}

set out [open $records/pins.txt w]
puts $out "Pins of [$block getName] from [file tail $database], clocks and budgets in mode $mode (ns, max / min against the mean register clock arrival)"
puts $out ""
set columns "%-12s %-14s %-6s %-8s %5s %10s %10s %7s  %-10s %s"
puts $out [format $columns side port dir layer count first_um last_um step_um clock budget]
set rows {}
dict for {key places} $groups {
  lassign $key base direction side layer clock limit
  set places [lsort -real $places]
  set step [expr {[llength $places] > 1 ? ([lindex $places end] - [lindex $places 0]) / ([llength $places] - 1) : 0}]
  lappend rows [list $side $base $direction $layer [llength $places] [lindex $places 0] [lindex $places end] $step $clock $limit]
}
foreach row [lsort -index 0 [lsort -real -index 5 $rows]] {
  lassign $row side base direction layer count first last step clock limit
  puts $out [format $columns $side $base $direction $layer $count [format %.2f $first] [format %.2f $last] [format %.2f $step] $clock $limit]
}
puts $out ""
puts $out "Positions run along the edge: x on the south and notch south edges, y on the west and notch west edges."
puts $out "The notch edges are those of the cut corner (the notch south edge faces north, the notch west edge faces east)."

# supply pins
puts $out ""
set columns "%-4s %-10s %6s %9s %10s %10s %8s %9s %9s"
puts $out [format $columns net layer shapes width_um first_x_um last_x_um step_um y_low_um y_high_um]
foreach net [lsort -unique [lmap supply $supplies { lindex $supply 0 }]] {
  set shapes [lsearch -all -inline -index 0 $supplies $net]
  foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 1 }]] {
    set boxes [lsearch -all -inline -index 1 $shapes $layer]
    set widths [lsort -unique [lmap box $boxes { expr {[lindex $box 4] - [lindex $box 2]} }]]
    set lefts [lsort -integer [lmap box $boxes { lindex $box 2 }]]
    set lows [lsort -integer [lmap box $boxes { lindex $box 3 }]]
    set highs [lsort -integer [lmap box $boxes { lindex $box 5 }]]
    puts $out [format $columns $net $layer [llength $boxes] [join [lmap width $widths { format %.2f [expr {double($width) / $dbu}] }] ,] \
      [format %.2f [expr {double([lindex $lefts 0]) / $dbu}]] [format %.2f [expr {double([lindex $lefts end]) / $dbu}]] \
      [format %.2f [expr {[llength $lefts] > 1 ? double([lindex $lefts end] - [lindex $lefts 0]) / ([llength $lefts] - 1) / $dbu : 0}]] \
      [format %.2f [expr {double([lindex $lows 0]) / $dbu}]] [format %.2f [expr {double([lindex $highs end]) / $dbu}]]]
  }
}

# every pin
puts $out ""
set columns "%-18s %-6s %-12s %-8s %9s %9s  %-10s %s"
puts $out [format $columns port dir side layer x_um y_um clock budget]
foreach pin [lsort -dictionary -index 0 $pins] {
  lassign $pin name direction side layer x y clock limit
  puts $out [format $columns $name $direction $side $layer [format %.2f $x] [format %.2f $y] $clock $limit]
}
close $out
puts [exec head -40 $records/pins.txt]
puts "$record: PASS [llength $pins] signal pins, [llength $supplies] supply shapes"
