# M7 tracks under the supply straps and M7's global-route usage in the centre of the core
# Run on a globally routed database: FLOW_IN=build/flow/pnr/5_1_grt.odb openroad -exit -no_init scripts/report_m7_usage.tcl
# M7 is a signal layer; the grid's M7 straps stand over the M5 straps and on the ring channels.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [expr { [$m7 getPitch] / 1000.0 }]
set core [$block getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / 1000.0 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Straps that cross the core's middle row; each takes its width plus one pitch of clearance.
set pieces {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $m7 } {
        continue
      }
      if { [$wire yMin] > $middle_y || [$wire yMax] < $middle_y } {
        continue
      }
      lappend pieces [list [$wire xMin] [$wire xMax]]
    }
  }
}
set pieces [lsort -unique $pieces]
if { [llength $pieces] == 0 } {
  error "no M7 strap crosses the core's middle row"
}
set tracks 0
foreach piece $pieces {
  lassign $piece low high
  incr tracks [expr { int(ceil((($high - $low) / 1000.0 + $pitch) / $pitch)) }]
}
set all_tracks [expr { int($core_width / $pitch) }]
puts [format "M7 straps crossing y = %.1f um: %d, taking %d of %d tracks across the core (%.1f%%)" \
  [expr { $middle_y / 1000.0 }] [llength $pieces] $tracks $all_tracks [expr { 100.0 * $tracks / $all_tracks }]]

# Global-route usage of M7 over the centre (the middle half of the core in x and y)
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  error "the database has no global-route grid: give a globally routed database"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set x_low [expr { [$core xMin] + ([$core xMax] - [$core xMin]) / 4 }]
set x_high [expr { [$core xMax] - ([$core xMax] - [$core xMin]) / 4 }]
set y_low [expr { [$core yMin] + ([$core yMax] - [$core yMin]) / 4 }]
set y_high [expr { [$core yMax] - ([$core yMax] - [$core yMin]) / 4 }]
set capacity 0
set usage 0
for { set i 0 } { $i < [llength $xs] } { incr i } {
  if { [lindex $xs $i] < $x_low || [lindex $xs $i] >= $x_high } {
    continue
  }
  for { set j 0 } { $j < [llength $ys] } { incr j } {
    if { [lindex $ys $j] < $y_low || [lindex $ys $j] >= $y_high } {
      continue
    }
    set capacity [expr { $capacity + [$grid getCapacity $m7 $i $j] }]
    set usage [expr { $usage + [$grid getUsage $m7 $i $j] }]
  }
}
if { $capacity == 0 } {
  error "no global-route capacity on M7 in the centre: is the database globally routed?"
}
puts [format "M7 global-route usage in the centre (x %.1f to %.1f, y %.1f to %.1f um): %d of %d (%.1f%%)" \
  [expr { $x_low / 1000.0 }] [expr { $x_high / 1000.0 }] [expr { $y_low / 1000.0 }] [expr { $y_high / 1000.0 }] \
  [expr { int($usage) }] [expr { int($capacity) }] [expr { 100.0 * $usage / $capacity }]]
