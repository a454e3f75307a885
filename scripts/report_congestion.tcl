# Congestion estimate of a placed database: global routing with overflow allowed
source $::env(FLOW_TCL)/common.tcl
flow_open SS

flow_set_routing
tee -file $::env(REPORT_OUT).full -quiet {
  global_route -allow_congestion -congestion_report_file $::env(REPORT_OUT).markers.rpt -verbose
}

# The usage table by layer, and the total overflow
set lines [split [exec cat $::env(REPORT_OUT).full] "\n"]
set out [open $::env(REPORT_OUT) w]
puts $out "database [file tail $::env(FLOW_IN)]; global routing, a quarter of each layer's capacity held back"
set keep 0
set extra 0
foreach line $lines {
  if { [string match "*GRT-0102*" $line] } {
    incr extra
    continue
  }
  if { [string match "*GRT-0018*" $line] } {
    puts $out $line
  }
  if { [string match "*Layer*Resource*Demand*" $line] } {
    set keep 1
  }
  if { $keep } {
    puts $out $line
  }
  if { $keep && [string match "Total*" $line] } {
    set keep 0
  }
  if { [string match "*overflow*" $line] && !$keep } {
    puts $out $line
  }
}
puts $out "extra iterations to remove overflow: $extra"
close $out
