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
tee -variable router_log [list detailed_route -or_seed 17 -output_drc $violations_file -verbose 1]
set violations [detailed_route_num_drvs]

# The database is written before any check, so that a failed check keeps the routing for a look.
flow_save

# Violations, wire length and vias as the router counted them
set summary [flow_report_file detail_route.txt]
set out [open $summary w]
puts $out "database [file tail $::env(FLOW_IN)]"
puts $out "violations $violations"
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
