# Utilization of a placed database: cells over the placeable rows and over the core less macro blocks
source $::env(FLOW_TCL)/common.tcl
flow_open SS

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]

# Rows are cut around the macros and their halos, so their area is the placeable area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}

set macro_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 taps 0 fill 0]
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  if { [$master getType] eq "CORE_SPACER" } {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  if { [regexp {^(SDF|DFF)} $name] } {
    dict incr counts flops
    set flop_area [expr { $flop_area + $area }]
  } elseif { [regexp {^BUF} $name] } {
    dict incr counts buffers
  }
}
set cell_area [flow_std_cell_area]

# The starting utilization leaves the ring channels out as well.
set channel_area 0.0
if { [odb::dbDoubleProperty_find $block flow_channel_width] ne "NULL" } {
  set channel_width [[odb::dbDoubleProperty_find $block flow_channel_width] getValue]
  set block_height [[odb::dbDoubleProperty_find $block flow_block_height] getValue]
  set halo [[odb::dbDoubleProperty_find $block flow_halo] getValue]
  set channel_area [expr { 2 * ($channel_width - 2 * $halo) * $block_height }]
}
set placeable [expr { $row_area - $channel_area }]

set out [open $::env(REPORT_OUT) w]
puts $out "database                 [file tail $::env(FLOW_IN)]"
puts $out "core                     [format %.1f $core_area] um2"
puts $out "macros                   [format %.1f $macro_area] um2"
puts $out "rows (placeable)         [format %.1f $row_area] um2, of which ring channels [format %.1f $channel_area] um2"
puts $out "standard cells           [dict get $counts cells] cells, [format %.1f $cell_area] um2 (flops [dict get $counts flops], [format %.1f $flop_area] um2; buffers [dict get $counts buffers]); taps [dict get $counts taps], fill and decap [dict get $counts fill]"
puts $out "utilization over rows    [format %.1f [expr { 100.0 * $cell_area / $row_area }]]%"
puts $out "utilization (rows less channels) [format %.1f [expr { 100.0 * $cell_area / $placeable }]]%"

# Supply nets in one piece, every placed cell's and macro's supply pins on them
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $out "grid $net: $message"
  } else {
    puts $out "grid $net: all shapes and supply pins connected"
  }
}
close $out
puts [exec cat $::env(REPORT_OUT)]
