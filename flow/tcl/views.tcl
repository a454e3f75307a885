# Hand-off views of the final database
source $::env(FLOW_TCL)/common.tcl

set views $::env(VIEWS_DIR)
file mkdir $views

# One corner per timing model session. With several corners loaded, write_timing_model gives
# the fast model the slow corner's clock-to-output delays and so hides its hold misses.
if { [info exists ::env(VIEWS_CORNER)] } {
  set corners [list $::env(VIEWS_CORNER)]
} else {
  # Both corners for the SDC's port budgets, as in the stages
  set corners {SS FF}
}
flow_read_libraries $corners
read_db $::env(FLOW_IN)
set name [[ord::get_db_block] getName]
set spef $views/$name.spef

# Parasitics
# The SPEF view and both timing models come from one extraction, which the corner sessions read
# back from the SPEF.
if { [info exists ::env(VIEWS_CORNER)] } {
  read_spef $spef
} else {
  if { ![design_is_routed] } {
    error "[file tail $::env(FLOW_IN)] is not routed; the views are made from the routed database"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Constraints
# Read after the parasitics, so that the port budgets refer to the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if { [info exists ::env(VIEWS_CORNER)] } {
  # These constraints have no set_driving_cell, since the model would add the clock port's
  # driver to every arc.
  set corner $::env(VIEWS_CORNER)
  write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
} else {
  # The supply mesh covers M8 and M9, so every layer the block uses is blocked whole.
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # The integrator's SDC is write_sdc of the func SDC read after the routed tree.
  write_sdc -no_timestamp $views/$name.sdc
}
