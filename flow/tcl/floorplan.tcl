# Floorplan: a 4:3 outline sized from the scan netlist's cell area at the starting utilization
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]
set db [ord::get_db]

# Settings
set utilization 0.46
set die_aspect [expr { 4.0 / 3.0 }]
set core_margin 2.0
set halo 2.0
set south_strip_min 20.0
set channel_min 11.0

# Usable share of the vertical tracks that cross a ring channel
set track_use 0.75

# Placement grid
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Signal pins of a macro master by bus name
proc master_bus_width { name bus } {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if { [string match "${bus}\\\[*" [$mterm getName]] || [$mterm getName] eq $bus } {
      incr count
    }
  }
  return $count
}

# Macro masters in use
set ring_master fakeram7_256x256
set query_master fakeram7_64x256
set output_master fakeram_256x128
lassign [master_size $ring_master] ring_width ring_height
lassign [master_size $query_master] query_width query_height
lassign [master_size $output_master] output_width output_height

# Ring channel width from the track count
# At the junction of the lower and upper macro pairs the channel carries every read bit,
# the write data to the upper pair and both pairs' address and control lines.
set channel_wires [expr { [master_bus_width $ring_master rd_out] + [master_bus_width $ring_master wd_in] \
  + 2 * ([master_bus_width $ring_master addr_in] + [master_bus_width $ring_master we_in] \
  + [master_bus_width $ring_master ce_in] + [master_bus_width $ring_master clk]) }]
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
  set pitch [ord::dbu_to_microns [[[$db getTech] findLayer $layer] getPitchX]]
  set tracks_per_um [expr { $tracks_per_um + $track_use / $pitch }]
}
set wiring_width [expr { max($channel_min, $channel_wires / $tracks_per_um) }]

# The halos on both pin fronts stay free of cells; the registers sit between them.
set channel_width [snap_up [expr { $wiring_width + 2 * $halo }] $site_width]

# Ring block: two macro columns around the channel, two rows with a halo-wide gap
set ring_gap [expr { 2 * $halo }]
set block_width [expr { 2 * $ring_width + $channel_width }]
set block_height [expr { 2 * $ring_height + $ring_gap }]

# Area kept from placement: ring blocks against the west, east and north core edges, the
# query buffer against the south edge, the output buffer against the north edge, with halos
# on their inner sides.
set blocked_area [expr { 2 * ($block_width + $halo) * ($block_height + $halo) \
  + ($query_width + 2 * $halo) * ($query_height + $halo) \
  + ($output_width + 2 * $halo) * ($output_height + $halo) }]

# Core area for the starting utilization over the placeable area
set cell_area [flow_std_cell_area]
set core_area [expr { $cell_area / $utilization + $blocked_area }]

# Die at 4:3: (core_width + 2m) = 4/3 (core_height + 2m), core_width * core_height = core_area
set a $die_aspect
set b [expr { 2 * $core_margin * ($die_aspect - 1.0) }]
set core_height [expr { (-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a) }]

# The ring blocks and the south strip set a lower bound on the height; place_macro may move
# a block down by up to a row to put its pins on tracks.
set height_bound [expr { $block_height + $halo + $south_strip_min + $row_height }]
set bound_note "area"
if { $core_height < $height_bound } {
  set core_height $height_bound
  set bound_note "ring blocks and south strip"
}
set core_height [snap_up $core_height $row_height]
set core_width [snap_up [expr { $die_aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin }] $site_width]
set die_width [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]] \
  -site asap7sc7p5t
source $::flow_platform/openRoad/make_tracks.tcl

# Tie cells: one per load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set lib_pin [get_lib_pins */$tie]
  if { [llength $lib_pin] } {
    repair_tie_fanout -separation 2 [lindex $lib_pin 0]
  }
}

# Geometry for the macro and pin stages
foreach {name value} [list \
  halo $halo channel_width $channel_width ring_gap $ring_gap \
  block_width $block_width block_height $block_height] {
  odb::dbDoubleProperty_create $block flow_$name $value
}

set placeable_area [expr { $core_width * $core_height - $blocked_area }]
set report [open [flow_report_file floorplan.txt] w]
puts $report "standard-cell area (scan netlist)  [format %.1f $cell_area] um2"
puts $report "macro and halo area kept free      [format %.1f $blocked_area] um2"
puts $report "ring channel                       $channel_wires wires / [format %.1f $tracks_per_um] tracks per um = [format %.2f $wiring_width] um, + 2 halos = [format %.3f $channel_width] um"
puts $report "ring block                         [format %.3f $block_width] x [format %.3f $block_height] um"
puts $report "core                               [format %.3f $core_width] x [format %.3f $core_height] um (height bound: $bound_note)"
puts $report "die                                [format %.3f $die_width] x [format %.3f $die_height] um (aspect [format %.3f [expr { $die_width / $die_height }]])"
puts $report "placeable area                     [format %.1f $placeable_area] um2"
puts $report "starting utilization               [format %.1f [expr { 100.0 * $cell_area / $placeable_area }]]%"
close $report
puts [exec cat [flow_report_file floorplan.txt]]

flow_save
