# Well taps in every row, including the short rows of the ring channels
source $::env(FLOW_TCL)/common.tcl
flow_open

set block [ord::get_db_block]
set db [ord::get_db]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set halo [[odb::dbDoubleProperty_find $block flow_halo] getValue]

tapcell -distance 25 -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $halo -halo_width_y $halo

# Rows that tapcell left without a tap (too short for its pattern) get one at their start.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set covered 0
  if { [dict exists $taps_by_row $y] } {
    foreach x [dict get $taps_by_row $y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { !$covered } {
    set tap [odb::dbInst_create $block $tap_master tap_row_[incr added]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] $y
    $tap setPlacementStatus LOCKED
  }
}

set report [open [flow_report_file taps.txt] w]
puts $report "rows [llength [$block getRows]], taps added in uncovered rows: $added"
close $report
puts "taps: $added added in rows that tapcell left uncovered"

flow_save
