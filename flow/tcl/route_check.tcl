# Router's checker on the routed block, and a reroute of the nets that its markers name
source $::env(FLOW_TCL)/common.tcl

# Geometry only: no libraries are read.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# The detailed route and the ECO routes count markers in the windows that they route. In run
# release_6 they counted none, and a fresh run of the checker over the whole block found one
# (M5 spacing between the clock trunk's wide wire and a signal wire). This stage runs that
# checker on the ECO's database. The signal nets that a marker names lose their wires and are
# routed again, twice at most; a net with a non-default rule (the clock trunk) keeps its wires.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
set summary [flow_report_file route_check.txt]
set out [open $summary w]
puts $out "database [file tail $::env(FLOW_IN)]"
close $out

# Markers of one run of the checker over the die: a list of {type layer nets}
proc check_markers { file_name } {
  file delete -force $file_name
  drt::check_drc -output_file $file_name
  if { ![file exists $file_name] } {
    error "route_check: the checker wrote no report $file_name"
  }
  set markers {}
  set type ""
  set nets {}
  set in [open $file_name r]
  foreach line [split [read $in] "\n"] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer] } {
      lappend markers [list $type $layer $nets]
    }
  }
  close $in
  return $markers
}

set markers_file [flow_report_file route_check_markers.rpt]
set markers [check_markers $markers_file]
for { set round 0 } { $round < 2 && [llength $markers] > 0 } { incr round } {
  set nets [dict create]
  set out [open $summary a]
  foreach marker $markers {
    lassign $marker type layer names
    puts $out "round $round marker: $type on $layer, nets {$names}"
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" } {
        dict set nets $name $net
      }
    }
  }
  puts $out "round $round: [dict size $nets] signal nets routed again: [dict keys $nets]"
  close $out
  if { [dict size $nets] == 0 } {
    break
  }

  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -or_seed 17 -droute_end_iter 30 -verbose 1
  if { ![design_is_routed] } {
    error "route_check: the reroute left unrouted nets"
  }
  set markers [check_markers $markers_file]
}

set out [open $summary a]
puts $out "markers left: [llength $markers]"
foreach marker $markers {
  lassign $marker type layer names
  puts $out "  $type on $layer, nets {$names}"
}
close $out
flow_save
