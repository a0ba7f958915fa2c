# slow and fast views side by side, with the typical one on request
proc read_corners {names} {
  define_corners {*}$names
  foreach corner $names {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# setup at every corner loaded and hold at every corner, for each clock
proc report_corner_slack {file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %10s %10s %8s %10s %10s %8s" clock corner wns_ns tns_ns failing whs_ns ths_ns failing]
  foreach corner [sta::scenes] {
    foreach clock [all_clocks] {
      set row [list [get_name $clock] $corner]
      foreach side {max min} {
        # path ends die with the next search, so each list is read before the next one is made
        set worst ""
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $side -to $clock -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq ""} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        lappend row [format_slack $worst] [format %.3f $total] $failing
      }
      puts $out [format "%-10s %-6s %10s %10s %8d %10s %10s %8d" {*}$row]
    }
  }
  close $out
  puts [exec cat $file]
}

# nets of the clock trees, from each clock port through buffers and clock gates:
# {net trunk register_pins tree_pins idle_pins}, idle pins being the inputs of the builder's dummy loads
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      set pending [list [$port getNet]]
      while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getId]]} {
          continue
        }
        dict set seen [$net getId] 1
        set registers {}
        set tree {}
        set idle {}
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
            lappend registers $iterm
            continue
          }
          set onward 0
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
              set onward 1
            }
          }
          if {$onward} {
            lappend tree $iterm
          } else {
            lappend idle $iterm
          }
        }
        lappend found [list $net [expr {[llength $tree] > 0}] $registers $tree $idle]
      }
    }
  }
  return $found
}

# clock arrival at a pin at one corner, midway between early and late as signoff takes it
proc clock_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    error "no arrival of $clock at [get_full_name $pin] at corner $corner"
  }
  return [dict get $arrivals $clock $corner]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
