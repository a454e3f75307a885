# Port buffers and timing-driven global placement
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]

# Port buffers
# buffer_ports leaves out inputs under case analysis, so the mode pins get theirs by hand.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] \
    -buffer_name input_${port} -net_name ${port}_buffered
}

# Density: the uniform density of the placeable rows plus a fifth of the remaining headroom
set uniform [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr { $uniform + 0.2 * (1.0 - $uniform) }]
puts "global placement density [format %.3f $density] (uniform [format %.3f $uniform])"

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

flow_save
