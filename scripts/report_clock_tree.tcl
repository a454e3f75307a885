# Clock insertion delay and skew over flip-flops and macro clock pins, at every corner
source $::env(FLOW_TCL)/common.tcl
flow_open {SS TT FF}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_parasitics.tcl]
set parasitics [report_parasitics {SS TT FF}]

# Sinks: register clock pins, and the clock pins of the macros
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  lappend sinks [list flop $pin]
}
foreach inst [flow_macro_insts] {
  lappend sinks [list macro [sta::find_pin [$inst getName]/clk]]
}

# Late arrival of each sink's active edge, by clock and corner, in ps
sta::worst_slack_cmd max
set arrivals [dict create]
foreach sink $sinks {
  lassign $sink kind pin
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge eq "" } {
    set edge rise
  }
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner
    dict lappend arrivals [list $clock $corner] [list $kind [expr { $time * 1e12 }] [sta::get_full_name $pin]]
  }
}

proc stats { entries } {
  set times [lsort -real -index 1 $entries]
  set sum 0.0
  foreach entry $times {
    set sum [expr { $sum + [lindex $entry 1] }]
  }
  set low [lindex $times 0]
  set high [lindex $times end]
  return [list [llength $times] [lindex $low 1] [lindex $high 1] [expr { $sum / [llength $times] }] \
    [expr { [lindex $high 1] - [lindex $low 1] }] [lindex $low 2] [lindex $high 2]]
}

set out [open $::env(REPORT_OUT) w]
puts $out "database [file tail $::env(FLOW_IN)], parasitics $parasitics; late arrival of each sink's active edge (ps)"
puts $out [format "%-5s %-3s %-6s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  set all [dict get $arrivals $key]
  foreach kind {flop macro} {
    set entries [lsearch -all -inline -index 0 $all $kind]
    if { [llength $entries] } {
      lassign [stats $entries] count low high mean skew
      puts $out [format "%-5s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind $count $low $high $mean $skew]
    }
  }
  lassign [stats $all] count low high mean skew earliest latest
  puts $out [format "%-5s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner all $count $low $high $mean $skew]
  puts $out "      earliest $earliest"
  puts $out "      latest   $latest"
}

# Registers on port paths: reached from an input port, or reaching an output port, through
# combinational cells only
proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc trace_registers { net forward depth } {
  upvar 1 found found
  upvar 1 visited visited
  if { $net eq "NULL" || $depth > 40 || [dict exists $visited [$net getName]] } {
    return
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] } {
      # Database names escape brackets; the timer's do not.
      if { [[$iterm getMTerm] getName] in {D QN} } {
        dict set found [string map {\\ ""} [$inst getName]] 1
      }
    } elseif { ![[$inst getMaster] isBlock] } {
      foreach other [$inst getITerms] {
        if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } {
          trace_registers [$other getNet] $forward [expr { $depth + 1 }]
        }
      }
    }
  }
}

set found [dict create]
set visited [dict create]
# Clocks, asynchronous resets and the test pins (constant or unstitched in functional mode) aside
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]] } {
    continue
  }
  trace_registers [$bterm getNet] [expr { [$bterm getIoType] eq "INPUT" }] 0
}
set port_registers $found

puts $out "\nRegisters on port paths: clock arrival less the clock's mean over its flops (ps)"
puts $out [format "%-5s %-6s %6s %8s %8s  %s" clock corner count early late "farthest register"]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  set flops [lsearch -all -inline -index 0 [dict get $arrivals $key] flop]
  lassign [stats $flops] count low high mean
  set early 0.0
  set late 0.0
  set farthest ""
  set found 0
  foreach entry $flops {
    lassign $entry kind time pin
    if { ![dict exists $port_registers [file dirname $pin]] } {
      continue
    }
    incr found
    set offset [expr { $time - $mean }]
    if { $offset < $early } {
      set early $offset
    }
    if { $offset > $late } {
      set late $offset
    }
    if { abs($offset) >= max(-$early, $late) } {
      set farthest [file dirname $pin]
    }
  }
  puts $out [format "%-5s %-6s %6d %8.1f %8.1f  %s" $clock $corner $found $early $late $farthest]
}
close $out
puts [exec cat $::env(REPORT_OUT)]
