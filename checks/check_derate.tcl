source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set sdc $::env(SDC)
set corner_names [dict keys $corners]
set late_cell 1.113
set early_cell 0.95
set late_net 1.05
set early_net 0.95
set tolerance 0.001

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

if {[catch { read_sdc $sdc } message]} {
  puts "DERATE FAIL: $sdc does not read: $message"
  exit 1
}

# probes beside the design: each macro and a register clocked through a buffer, each driving a buffer over a wire
set clock_net clk_fec
make_net derate_probe_clock
make_instance derate_probe_clock_buffer sg13g2_buf_4
connect_pin $clock_net derate_probe_clock_buffer/A
connect_pin derate_probe_clock derate_probe_clock_buffer/X

set probes {}
set index 0
foreach {master clock_pin output} [concat [join [lmap master $macro_masters { list $master A_CLK {A_DOUT[0]} }]] {sg13g2_dfrbpq_1 CLK Q}] {
  set name derate_probe_$index
  make_instance $name $master
  make_net ${name}_out
  connect_pin derate_probe_clock $name/$clock_pin
  connect_pin ${name}_out $name/$output
  make_instance ${name}_load sg13g2_buf_1
  connect_pin ${name}_out ${name}_load/A
  sta::set_pi_model $name/$output 0.005 2.0 0.005
  sta::set_elmore $name/$output ${name}_load/A 0.05
  lappend probes [list $name $master $output]
  incr index
}
set_propagated_clock [all_clocks]

# increments along the path through a probe output, from the timer's own report
proc increments {through path_delay corner} {
  close [file tempfile report]
  report_checks -unconstrained -through [get_pins $through] -path_delay $path_delay -corner $corner \
    -format full_clock_expanded -fields {input_pin} -digits 6 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  file delete $report
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
      if {![dict exists $found $pin]} {
        dict set found $pin $delay
      }
    }
  }
  return $found
}

proc measure {} {
  global probes corner_names
  set values {}
  foreach corner $corner_names {
    foreach side {max min} {
      foreach probe $probes {
        lassign $probe name master output
        dict set values $corner $side $name [increments $name/$output $side $corner]
      }
    }
  }
  return $values
}

set derated [measure]
unset_timing_derate
set plain [measure]

set failures {}
set checked 0
foreach corner $corner_names {
  foreach side {max min} {
    foreach probe $probes {
      lassign $probe name master output
      set arcs [list \
        "$master $output" $name/$output [expr {$side eq "max" ? $late_cell : $early_cell}] \
        "net to ${name}_load" ${name}_load/A [expr {$side eq "max" ? $late_net : $early_net}]]
      if {$name eq "derate_probe_0"} {
        lappend arcs "clock buffer" derate_probe_clock_buffer/X [expr {$side eq "max" ? $late_cell : $early_cell}]
      }
      foreach {label pin expected} $arcs {
        set with [dict get $derated $corner $side $name]
        set without [dict get $plain $corner $side $name]
        if {![dict exists $with $pin] || ![dict exists $without $pin]} {
          lappend failures "$corner $side $label: no arc at $pin in the report"
          continue
        }
        set raw [dict get $without $pin]
        if {$raw <= 0} {
          lappend failures "$corner $side $label: zero delay, nothing to compare"
          continue
        }
        set ratio [expr {[dict get $with $pin] / $raw}]
        incr checked
        puts [format "%-5s %-4s %-42s %8.4f (%.4f expected)" $corner $side $label $ratio $expected]
        if {abs($ratio - $expected) > $tolerance} {
          lappend failures [format "%s %s %s: derate %.4f, expected %.4f" $corner $side $label $ratio $expected]
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "DERATE FAIL: $sdc, [llength $failures] of $checked arcs:"
  puts [join $failures \n]
  exit 1
}
puts "DERATE PASS: $sdc, $checked arcs at [llength $corner_names] corners"
