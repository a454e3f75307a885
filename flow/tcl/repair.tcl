# Electrical repair, legalization and setup repair after global placement
source $::env(FLOW_TCL)/common.tcl
flow_open

estimate_parasitics -placement

# Slew, capacitance, fanout and long wires
repair_design -slew_margin 10 -cap_margin 10
set_placement_padding -global -left 1 -right 1
detailed_placement

# Setup at both corners; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

flow_save
