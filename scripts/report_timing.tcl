# Worst setup paths at the slow corner and the register pairs behind them
source $::env(FLOW_TCL)/common.tcl
flow_open {SS FF}
if { [info exists ::env(REPORT_CLOCK_TREE)] } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] report_parasitics.tcl]
set parasitics [report_parasitics {SS FF}]

set out $::env(REPORT_OUT)
sta::redirect_file_begin $out
puts "database [file tail $::env(FLOW_IN)], parasitics $parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -corner SS -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# Register pairs: the worst path of each of the 300 worst endpoints, grouped by the
# module paths of its start and end registers, with its logic levels
set pairs [dict create]
set counts [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -corner SS -sort_by_slack] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  # Logic levels: driving pins after the launching register
  set depth -1
  foreach pin [[$path_end path] pins] {
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      incr depth
    }
  }
  set key [list [file dirname [file dirname $start]] [file dirname [file dirname $end]]]
  if { ![dict exists $pairs $key] || [lindex [dict get $pairs $key] 0] > $slack } {
    dict set pairs $key [list $slack $start $end $depth]
  }
  dict set counts $key [expr { [dict exists $counts $key] ? [dict get $counts $key] + 1 : 1 }]
}

set file [open $out a]
puts $file "\nThe 300 worst endpoints at SS by start and end module: worst path of each pair, endpoint count, logic levels"
puts $file [format "%8s %5s %6s  %s" slack count levels "start -> end"]
foreach key [lsort -command { apply {{a b} { upvar pairs pairs; expr { [lindex [dict get $pairs $a] 0] < [lindex [dict get $pairs $b] 0] ? -1 : 1 } }} } [dict keys $pairs]] {
  lassign [dict get $pairs $key] slack start end depth
  puts $file [format "%8.1f %5d %6d  %s -> %s" $slack [dict get $counts $key] $depth $start $end]
}
close $file
