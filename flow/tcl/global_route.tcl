# Global route without overflow, then slew, setup and hold repair on global-route parasitics
source $::env(FLOW_TCL)/common.tcl

# Port budgets follow the built tree.
set ::clock_tree_built 1
flow_open
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set signal_layers {M2 M3 M4 M5 M6 M7}

# Routing layers
# Cell pins sit on M1 and are reached from M2; M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity held back for the detailed router
# With a quarter held back on every layer the first route used at most half of M4 to M7 across
# the centre between the ring blocks; the hot spots were M2 and M3 in the ring channels and
# beside the query buffer, where the macros' pins are reached. M2 and M3 therefore keep the
# most back, for pin access, and the wide M6 and M7 the least, so that the ring's read buses
# and the fill bus move up rather than detour.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

# Congestion map: each layer's usage in 10 um bins, in tenths of its capacity ('#' above it),
# counting blockages and the capacity held back, and the overflow summed over the routing
# cells. Returns the total overflow.
proc write_congestion_map { file_name title } {
  global block tech signal_layers
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set bin [ord::microns_to_dbu 10.0]
  set columns [expr { [lindex $xs end] / $bin + 1 }]
  set rows [expr { [lindex $ys end] / $bin + 1 }]

  set out [open $file_name w]
  puts $out $title
  set total_overflow 0.0
  foreach name $signal_layers {
    set layer [$tech findLayer $name]
    array unset capacity
    array unset usage
    for { set column 0 } { $column < $columns } { incr column } {
      for { set row 0 } { $row < $rows } { incr row } {
        set capacity($column,$row) 0.0
        set usage($column,$row) 0.0
      }
    }
    set overflow 0.0
    for { set i 0 } { $i < [llength $xs] } { incr i } {
      set column [expr { [lindex $xs $i] / $bin }]
      for { set j 0 } { $j < [llength $ys] } { incr j } {
        set key $column,[expr { [lindex $ys $j] / $bin }]
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity($key) [expr { $capacity($key) + $cell_capacity }]
        set usage($key) [expr { $usage($key) + $cell_usage }]
        if { $cell_usage > $cell_capacity } {
          set overflow [expr { $overflow + $cell_usage - $cell_capacity }]
        }
      }
    }
    set total_overflow [expr { $total_overflow + $overflow }]

    set layer_capacity 0.0
    set layer_usage 0.0
    foreach key [array names capacity] {
      set layer_capacity [expr { $layer_capacity + $capacity($key) }]
      set layer_usage [expr { $layer_usage + $usage($key) }]
    }
    puts $out [format "\n%s: usage %.1f%% of capacity, overflow %.0f (north at the top, 10 um a character)" \
      $name [expr { 100.0 * $layer_usage / max($layer_capacity, 1.0) }] $overflow]
    for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
      set line ""
      for { set column 0 } { $column < $columns } { incr column } {
        if { $capacity($column,$row) == 0.0 } {
          append line " "
        } else {
          set ratio [expr { $usage($column,$row) / $capacity($column,$row) }]
          append line [expr { $ratio > 1.0 ? "#" : min(9, int($ratio * 10)) }]
        }
      }
      puts $out $line
    }
  }
  close $out
  return $total_overflow
}

# Timing at both corners on the current parasitics, appended to the stage's timing report
proc report_stage_timing { file_name title } {
  set out [open $file_name a]
  puts $out "\n$title"
  foreach corner {SS FF} {
    puts $out [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $out [format "slew violations %d, capacitance violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $out
}

# Global route
# Without -allow_congestion the router stops on overflow and writes the congested cells to the report.
set markers [flow_report_file global_route_congestion.rpt]
set map [flow_report_file global_route_congestion_map.txt]
set timing [flow_report_file global_route_timing.txt]
file delete -force $markers $timing
pin_access
if { [catch { global_route -congestion_report_file $markers -verbose } message] } {
  catch { write_congestion_map $map "global route failed: $message" }
  error "global route failed ($message); congested cells in $markers"
}
write_congestion_map $map "first global route"

estimate_parasitics -global_routing
report_stage_timing $timing "global route, before repair"

# Clock balance on the global routes
# The tree was balanced on the clock-tree stage's estimate; the early leaves are delayed here on
# the routed clock wires, within the plan's window of 60 ps at SS (flow/tcl/clock_balance.tcl).
# The detailed placer is set up first: a new buffer is legalized as it is inserted, and without
# a placer in the session that stopped OpenROAD with a floating-point exception.
source $::env(FLOW_TCL)/clock_balance.tcl
set balance_report [flow_report_file global_route_clock_balance.txt]
file delete -force $balance_report
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $markers
clock_balance::run 60.0 $balance_report {
  set_placement_padding -global -left 1 -right 1
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $markers
  estimate_parasitics -global_routing
}

# Slew, capacitance and fanout on the routed wires
# The mode pins are constants in functional timing, which would leave the scan enable's tree
# out of repair; they are released for this step and held again as the SDC holds them.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_ports

set_placement_padding -global -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $markers

# Setup at SS and hold at FF
# Global-route parasitics read optimistic: on run release_1 the worst setup path went from +4.2 ps
# here to -28.3 ps on extracted parasitics, so setup repair aims 35 ps above zero. Hold keeps
# 10 ps: a 20 ps margin asked for a buffer on some 9,000 scan links between flops of one clock
# leaf, and the ECO stage repairs the few hold misses left on extracted parasitics.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 35 -hold_margin 10 -repair_tns 100

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $markers
check_placement

# The incremental routes keep the overflow limit too.
set overflow [write_congestion_map $map "after repair"]
if { $overflow > 0 } {
  error "global route after repair has an overflow of [format %.0f $overflow]; map in $map"
}

estimate_parasitics -global_routing
report_stage_timing $timing "global route, after repair"

flow_save
