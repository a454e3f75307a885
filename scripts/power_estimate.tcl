# Power estimate of a database before sign-off, at TT, from the workload's gate duties
#
# Each clock gate's output gets the open duty that scripts/enable_duty/run.sh measured for its
# clock_gate instance in the workload run (gate_binds.sv); every other net keeps the default
# activity. Estimates of the same kind on two databases compare their clock and register
# power; they are not sign-off's figures.
source $::env(FLOW_TCL)/common.tcl
flow_read_libraries {TT}
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
flow_set_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] report_parasitics.tcl]
set parasitics [report_parasitics {TT}]

# Gate duties: lines "DUTY <bench path of the gate's probe> gate_open HIGH CYCLES PERCENT"
set duty_file $::env(GATE_DUTY)
set duties [dict create]
set stream [open $duty_file r]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 6 || [lindex $line 0] ne "DUTY" || [lindex $line 2] ne "gate_open" } {
    error "power estimate: unread line in $duty_file: $line"
  }
  # seguidilla_attn_tb.dut.u_k_ring.u_bank0.u_data_gate.u_duty_probe -> u_k_ring/u_bank0/u_data_gate/u_icg
  set path [lrange [split [lindex $line 1] .] 2 end-1]
  dict set duties "[join $path /]/u_icg" [expr { [lindex $line 5] / 100.0 }]
}
close $stream

# Data nets: the registers' mean output toggle rate of release 1.0's workload run, 0.094 per
# cycle (runs/power/release_9_groups.txt), on every net that is not a clock
set data_activity 0.094
set_power_activity -global -activity $data_activity -duty 0.5

set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $duties $name] } {
    error "power estimate: no measured duty for the clock gate $name"
  }
  set duty [dict get $duties $name]
  # A gated clock makes two transitions in each open cycle.
  set_power_activity -pins [get_pins $name/GCLK] -activity [expr { 2.0 * $duty }] -duty [expr { $duty / 2.0 }]
  incr gates
}
if { $gates != [dict size $duties] } {
  error "power estimate: [dict size $duties] gates measured, $gates in the database"
}

set out $::env(REPORT_OUT)
sta::redirect_file_begin $out
puts "database [file tail $::env(FLOW_IN)], parasitics $parasitics, TT, data activity $data_activity per cycle, $gates clock gates at their duties from [file tail $duty_file]"
report_power
sta::redirect_file_end
