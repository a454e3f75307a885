# Macro placement: K ring west, V ring east, query buffer south, output buffer north
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]

proc geometry { name } {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] flow_$name] getValue]
}

set halo [geometry halo]
set channel_width [geometry channel_width]
set ring_gap [geometry ring_gap]
set block_width [geometry block_width]
set block_height [geometry block_height]

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros by master and instance name
proc find_macro { master pattern } {
  set found {}
  foreach inst [flow_macro_insts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Ring blocks
# A macro's pins are on its west edge and its read data in its lower half (R0). Outer columns
# are mirrored so that all four pin fronts face the channel; lower macros are flipped so that
# the read data of the lower and upper pairs meet at the middle of the channel.
# Bank 0 and 1 form the outer column, 2 and 3 the inner one; even banks are the lower row.
lassign [size_of [find_macro fakeram7_256x256 *k_ring*bank0*]] ring_width ring_height
set lower_y [expr { $core_top - $block_height }]
set upper_y [expr { $lower_y + $ring_height + $ring_gap }]

set k_outer_x $core_left
set k_inner_x [expr { $core_left + $ring_width + $channel_width }]
place [find_macro fakeram7_256x256 *k_ring*bank0*] $k_outer_x $lower_y R180
place [find_macro fakeram7_256x256 *k_ring*bank1*] $k_outer_x $upper_y MY
place [find_macro fakeram7_256x256 *k_ring*bank2*] $k_inner_x $lower_y MX
place [find_macro fakeram7_256x256 *k_ring*bank3*] $k_inner_x $upper_y R0

set v_inner_x [expr { $core_right - $block_width }]
set v_outer_x [expr { $core_right - $ring_width }]
place [find_macro fakeram7_256x256 *v_ring*bank0*] $v_outer_x $lower_y MX
place [find_macro fakeram7_256x256 *v_ring*bank1*] $v_outer_x $upper_y R0
place [find_macro fakeram7_256x256 *v_ring*bank2*] $v_inner_x $lower_y R180
place [find_macro fakeram7_256x256 *v_ring*bank3*] $v_inner_x $upper_y MY

# Query buffer at the south centre, pins facing west towards the QK array
set query [find_macro fakeram7_64x256 *]
lassign [size_of $query] width height
place $query [expr { ($core_left + $core_right - $width) / 2 }] $core_bottom R0

# Output buffer at the north centre, pins facing east towards the PV array
set output [find_macro fakeram_256x128 *]
lassign [size_of $output] width height
place $output [expr { ($core_left + $core_right - $width) / 2 }] [expr { $core_top - $height }] MY

# Halos: rows are cut around each macro, so no cell lands beside its pins or in the gaps.
cut_rows -halo_width_x $halo -halo_width_y $halo

set report [open [flow_report_file macros.txt] w]
foreach inst [flow_macro_insts] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%-40s %-18s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report "south strip under the ring blocks: [format %.3f [expr { $lower_y - $core_bottom - $halo }]] um of rows"
close $report
puts [exec cat [flow_report_file macros.txt]]

flow_save
