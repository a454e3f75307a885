# Parasitics of a routed database into a SPEF file, in a session of its own
# Extraction drops the router's patches from the block in memory, so a stage that goes on
# to change and save the block reads the SPEF that this session writes.
source $::env(FLOW_TCL)/common.tcl
read_db $::env(FLOW_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
