# Trial clock tree: SLVT buffers from the southwest clock pin, SRAM clock pins on the register tree
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops
# around them; they leave the clock net now and join the leaf net of their own input registers.
set macro_clock_nets [dict create]
foreach inst [flow_macro_insts] {
  set iterm [$inst findITerm clk]
  dict set macro_clock_nets [$inst getName] [$iterm getNet]
  $iterm disconnect
}

repair_clock_inverters

# Leaf clusters of up to 30 sinks within 80 um: one tree level fewer than the default
# clustering, 20 ps less insertion and 14 ps less skew on the trial tree.
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 80 -repair_clock_nets

# Each macro joins the clock net that reaches most of the flops in its wrapper.
foreach inst [flow_macro_insts] {
  set wrapper [file dirname [$inst getName]]
  set votes [dict create]
  foreach flop [$block getInsts] {
    if { [string first $wrapper/ [$flop getName]] != 0 || ![regexp {^(SDF|DFF)} [[$flop getMaster] getName]] } {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    if { $net ne "NULL" } {
      dict incr votes [$net getName]
    }
  }
  if { [dict size $votes] == 0 } {
    # No registers in the wrapper: back on the net it had.
    [$inst findITerm clk] connect [dict get $macro_clock_nets [$inst getName]]
    continue
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$inst findITerm clk] connect [$block findNet $leaf]
  puts "cts: [$inst getName] clk on $leaf"
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement

# The repair moves the mean clock arrival: the port budgets are taken again from the
# register now nearest to it, and the hold misses that this uncovers are repaired.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

flow_save
