# Electrical repair, legalization and setup repair after global placement
source $::env(FLOW_TCL)/common.tcl
flow_open

estimate_parasitics -placement

# Slew, capacitance, fanout and long wires
# The mode pins are constants in functional timing, so repair_design would leave the scan
# enable's net (every scan flop) unbuffered; they are released for this step only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)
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
