# Pin placement: fill and request south, results north, APB, test, clocks and resets west
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]

proc geometry { name } {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] flow_$name] getValue]
}

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc box_um { inst } {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

set halo [geometry halo]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Macro extents
set ring_boxes {}
foreach inst [flow_macro_insts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 {
      lappend ring_boxes [box_um $inst]
    }
    fakeram7_64x256 {
      set query_box [box_um $inst]
    }
    fakeram_256x128 {
      set output_box [box_um $inst]
    }
  }
}
set ring_bottom [tcl::mathfunc::min {*}[lmap box $ring_boxes { lindex $box 1 }]]
set k_block_right [tcl::mathfunc::max {*}[lmap box $ring_boxes { expr { [lindex $box 0] < $die_width / 2 ? [lindex $box 2] : 0 } }]]
set v_block_left [tcl::mathfunc::min {*}[lmap box $ring_boxes { expr { [lindex $box 0] > $die_width / 2 ? [lindex $box 0] : $die_width } }]]

# West: the strip under the K ring block
set west_top [expr { $ring_bottom - $halo }]
set_io_pin_constraint -pin_names [port_names {apb_* scan_* test_mode rst_n presetn pclk}] -region left:0-$west_top

# South: fill and request
set_io_pin_constraint -pin_names [port_names {fill_* req_*}] -region bottom:*

# North: results
set_io_pin_constraint -pin_names [port_names {res_*}] -region top:*

# Edges behind macros take no pins.
set excluded [list left:$west_top-$die_height right:*]
lassign $query_box x0 y0 x1 y1
lappend excluded bottom:[expr { $x0 - $halo }]-[expr { $x1 + $halo }]
lassign $output_box x0 y0 x1 y1
lappend excluded top:[expr { $x0 - $halo }]-[expr { $x1 + $halo }]
lappend excluded top:0-[expr { $k_block_right + $halo }] top:[expr { $v_block_left - $halo }]-$die_width

# The core clock enters at the southwest corner, where the neighbouring engine's spine tap is.
# place_pin takes the pin's centre, which must sit on an M4 track: off the track the detailed
# router finds no access point on the pin (DRT-0255 on clk).
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set clk_y [lsearch -inline -integer -sorted -bisect [$m4_tracks getGridY] [ord::microns_to_dbu [expr { 2 * $halo }]]]
place_pin -pin_name clk -layer M4 -location [list 0.042 [ord::dbu_to_microns $clk_y]] -pin_size {0.084 0.024}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}[concat {*}[lmap region $excluded { list -exclude $region }]]

set report [open [flow_report_file pins.txt] w]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $report [format "%-16s %9.3f %9.3f" [$bterm getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

flow_save
