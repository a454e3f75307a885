# Threshold-voltage mix of the standard cells (taps and fill left out)
read_db $::env(FLOW_IN)

set counts [dict create]
set areas [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] } {
    error "cell master $name has no threshold flavour in its name"
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  dict incr counts $flavour
  dict set areas $flavour [expr { ([dict exists $areas $flavour] ? [dict get $areas $flavour] : 0.0) + $area }]
  incr total
}

set out [open $::env(REPORT_OUT) w]
puts $out "database [file tail $::env(FLOW_IN)], $total standard cells"
foreach flavour [lsort [dict keys $counts]] {
  set label [dict get {L LVT SL SLVT R RVT SRAM SRAM} $flavour]
  puts $out [format "%-5s %7d cells %5.1f%%  %9.1f um2" $label [dict get $counts $flavour] \
    [expr { 100.0 * [dict get $counts $flavour] / $total }] [dict get $areas $flavour]]
}
close $out
puts [exec cat $::env(REPORT_OUT)]
