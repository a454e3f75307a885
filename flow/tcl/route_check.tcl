# Router's checker on the routed block, and a reroute of the nets that its markers name
#
# The detailed route and the ECO routes count markers in the windows that they route. In run
# release_6 they counted none, and a fresh run of the checker over the whole block found one
# (M5 spacing between the clock trunk's wide wire and a signal wire). This stage runs that
# checker on the ECO's database. Where a marker names a net with a non-default rule (the
# clock trunk), the other signal nets of that marker lose their wires and are routed again,
# twice at most, and not again when a reroute leaves the same nets named; the trunk keeps its
# wires.
#
# Run bare over the whole block, the checker also reports markers at the edges of its own
# tiles, which sign-off's routing check leaves out: on run release_7's ECO database
# it reported 561 on M1 to M6 (end of line, corner spacing, spacing, width), where
# sign-off's routing check of release_6 found one. A reroute of each such net costs a full
# detailed route, so markers without a net of a non-default rule are counted and kept in the
# report, and sign-off's routing check judges them.
#
# The checker takes about 20 GB over the whole block and the router about 30, so each check and
# each reroute runs in a session of its own: this script with ROUTE_CHECK_STEP set to check or
# reroute, on the database ROUTE_CHECK_DB.
source $::env(FLOW_TCL)/common.tcl

# One run of the checker over the die
if { [info exists ::env(ROUTE_CHECK_STEP)] && $::env(ROUTE_CHECK_STEP) eq "check" } {
  read_db $::env(ROUTE_CHECK_DB)
  set_thread_count 12
  drt::check_drc -output_file $::env(ROUTE_CHECK_REPORT)
  exit 0
}

# Reroute of the nets listed in ROUTE_CHECK_NETS, with the layers, seed, thread count and pass
# limit of the detailed-route stage
if { [info exists ::env(ROUTE_CHECK_STEP)] && $::env(ROUTE_CHECK_STEP) eq "reroute" } {
  read_db $::env(ROUTE_CHECK_DB)
  set block [ord::get_db_block]
  set_thread_count 12
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  foreach name [split $::env(ROUTE_CHECK_NETS) "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "route_check: no net $name"
    }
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
  write_db $::env(ROUTE_CHECK_DB)
  exit 0
}

proc route_check_step { step args } {
  exec env ROUTE_CHECK_STEP=$step {*}$args \
    openroad -exit -no_init -threads 12 $::env(FLOW_TCL)/route_check.tcl >@ stdout 2>@ stderr
}

# Markers of a database: a list of {type layer nets}
proc check_markers { database report } {
  file delete -force $report
  route_check_step check ROUTE_CHECK_DB=$database ROUTE_CHECK_REPORT=$report
  if { ![file exists $report] } {
    error "route_check: the checker wrote no report $report"
  }
  set markers {}
  set type ""
  set nets {}
  set in [open $report r]
  foreach line [split [read $in] "\n"] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer] } {
      lappend markers [list $type $layer $nets]
    } elseif { [string trim $line] ne "" } {
      error "route_check: unread line in $report: $line"
    }
  }
  close $in
  return $markers
}

# Markers that name a net with a non-default rule
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
proc rule_markers { markers } {
  set found {}
  foreach marker $markers {
    foreach name [lindex $marker 2] {
      set net [$::block findNet $name]
      if { $net ne "NULL" && [$net getNonDefaultRule] ne "NULL" } {
        lappend found $marker
        break
      }
    }
  }
  return $found
}

# The signal nets with the default rule among the nets that these markers name
proc reroute_nets { markers } {
  set nets {}
  foreach marker $markers {
    foreach name [lindex $marker 2] {
      set net [$::block findNet $name]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] \
          && [$net getNonDefaultRule] eq "NULL" && $name ni $nets } {
        lappend nets $name
      }
    }
  }
  return $nets
}

# Marker count of each type and layer
proc marker_counts { markers } {
  set counts [dict create]
  foreach marker $markers {
    dict incr counts "[lindex $marker 0] on [lindex $marker 1]"
  }
  return [lmap key [lsort [dict keys $counts]] { format "%6d  %s" [dict get $counts $key] $key }]
}

set summary [flow_report_file route_check.txt]
set out [open $summary w]
puts $out "database [file tail $::env(FLOW_IN)]"
close $out
set report [flow_report_file route_check_markers.rpt]
# A copy keeps its source's date, older than this stage's stamp: make would run the stage again.
file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
file mtime $::env(FLOW_OUT) [clock seconds]
set markers [check_markers $::env(FLOW_OUT) $report]

set previous {}
for { set round 0 } { $round < 2 } { incr round } {
  set trunk_markers [rule_markers $markers]
  set out [open $summary a]
  puts $out "round $round: [llength $markers] markers, [llength $trunk_markers] at a net with a non-default rule"
  puts $out [join [marker_counts $markers] "\n"]
  foreach marker $trunk_markers {
    lassign $marker type layer names
    puts $out "  at a rule's net: $type on $layer, nets {$names}"
  }
  set nets [reroute_nets $trunk_markers]
  if { [llength $nets] == 0 || $nets eq $previous } {
    puts $out "round $round: no signal net to route again, or the same nets as the round before"
    close $out
    break
  }
  puts $out "round $round: [llength $nets] signal nets routed again: $nets"
  close $out
  set previous $nets
  route_check_step reroute ROUTE_CHECK_DB=$::env(FLOW_OUT) ROUTE_CHECK_NETS=[join $nets "\n"]
  set markers [check_markers $::env(FLOW_OUT) $report]
}

set out [open $summary a]
puts $out "markers at a net with a non-default rule left: [llength [rule_markers $markers]]; all markers of the bare check: [llength $markers]"
close $out
