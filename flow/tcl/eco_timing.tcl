# Second timing ECO on the routed block: the repair and reroute of flow/tcl/eco.tcl without the
# clock balance, for the misses that the first pass's reroute left on parasitics extracted anew
set ::eco_clock_balance 0
source $::env(FLOW_TCL)/eco.tcl
