# Detailed route on the global routes, with a fixed seed and thread count
source $::env(FLOW_TCL)/common.tcl

# Port budgets follow the built tree.
set ::clock_tree_built 1
flow_open
set_propagated_clock [all_clocks]

if { ![grt::have_routes] } {
  error "the input database has no global routes"
}

# The router's result depends on its seed and on how its work is split among threads, so
# both are fixed: a rerun of the same database gives the same wires.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
set violations_file [flow_report_file detail_route_violations.rpt]
file delete -force $violations_file

# The router gets 30 passes: in run release_4 it held six markers from its eighth pass to its
# eighteenth. Nets named in the markers left after that lose any wide rule and their wires, and
# are routed again, twice at most; the summary lists them.
set route_command [list detailed_route -or_seed 17 -droute_end_iter 30 -output_drc $violations_file -verbose 1]
tee -variable router_log $route_command
set violations [detailed_route_num_drvs]

# Signal and clock nets named as sources in the router's marker report
proc marker_nets { file_name } {
  set block [ord::get_db_block]
  set nets [dict create]
  set in [open $file_name r]
  foreach line [split [read $in] "\n"] {
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set nets $name $net
      }
    }
  }
  close $in
  return [dict values $nets]
}

# The first route is kept on disk before any reroute.
flow_save
set rerouted {}
for { set round 0 } { $round < 2 && $violations > 0 } { incr round } {
  set nets [marker_nets $violations_file]
  if { [llength $nets] == 0 } {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    lappend rerouted [format "round %d: %s (rule %s)" $round [$net getName] \
      [expr { [$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName] }]]
    $net setNonDefaultRule NULL
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  tee -variable router_log $route_command
  set violations [detailed_route_num_drvs]
}

# The database is written before any check, so that a failed check keeps the routing for a look.
flow_save

# Violations, wire length and vias as the router counted them
set summary [flow_report_file detail_route.txt]
set out [open $summary w]
puts $out "database [file tail $::env(FLOW_IN)]"
puts $out "violations $violations"
foreach line $rerouted {
  puts $out "rerouted without its rule, $line"
}
# The router prints its totals after every iteration; the last ones stand.
set totals {}
foreach line [split $router_log "\n"] {
  if { [regexp {^Total wire length = } $line] } {
    set totals {}
  }
  if { [regexp {^Total (wire length|number of vias)} $line] } {
    lappend totals $line
  }
}
puts $out [join $totals "\n"]
close $out

if { $violations > 0 } {
  error "detailed route left $violations violations; see $violations_file"
}
if { ![design_is_routed] } {
  error "detailed route left unrouted nets"
}

# No antenna rules in the technology LEF; the check stands for the record.
check_antennas -report_file [flow_report_file detail_route_antennas.rpt]

# Timing on extracted parasitics
# Only after the database is written: extraction drops the router's patches from the block.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
set spef [file join $::env(TMPDIR) seguidilla_attn_route_[pid].spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
file delete $spef

set out [open $summary a]
foreach corner {SS FF} {
  puts $out [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $out
