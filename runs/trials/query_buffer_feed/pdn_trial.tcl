# Grid trial on a routed database: flow/tcl/pdn.tcl of commit 0d0a626 with two changes, run by
# run.sh; not part of the flow. The rails' special wiring of the database is removed and the grid
# is built again with these definitions (signal wiring stays), so that the project's IR estimate
# (flow/tcl/ir_drop.tcl) can judge the change with the instance power of a sign-off run.
#
# VARIANT names the changes, any of:
#   side  one M5 and one M7 pair just outside the query buffer's halo on its west and east sides,
#         so that the rows beside the macro are fed at both ends
#   top   the query buffer's macro grid with no halo below and above it, so that the core's M5
#         straps reach the first rail above the halo (pdn.tcl loses 7 M2-M5 vias at each of four
#         straps there, PDN-0195)
# 'none' rebuilds the grid of pdn.tcl unchanged, to show that the rebuild alone changes nothing.
source $::env(FLOW_TCL)/common.tcl
read_db $::env(FLOW_IN)
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

set block [ord::get_db_block]
set halo [[odb::dbDoubleProperty_find $block flow_halo] getValue]
set variant $::env(VARIANT)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches
# The workload draws about 95 mW at TT, 136 mA from 0.7 V over a core of 55,600 um2, and the
# limit is 21 mV. With M7 and the mesh at 43.2 um the first routed block dropped 43 mV, most of
# it along M6 and M7 segments 43.2 um long (about 8 and 18 mV by hand). M7 now stands over every
# M5 strap, so no M6 segment is longer than 10.8 um, and the mesh pitch is halved, so M7 is fed
# every 21.6 um. M7 gives up about a tenth of its tracks; signals used 6% of it.
set strap_pitch 10.8
set mesh_pitch 21.6

# Standard-cell grid; the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 8.1

# Ring channels
# Between the two columns of each ring block runs a channel of standard cells (the ring's write
# registers and their clock leaves), and its rows end at the macros' halos on both sides. With
# the core pitch one M5 pair fell at the channel's edge, so each rail there was fed from one
# end, 11 um away, and the K ring's channel dropped 29.5 mV in run release_2 (14 mV of it along
# the rails). Each channel gets one more M5 and M7 pair on its centre line, so that no rail
# point is more than half a pitch from a strap, as in the rest of the core, and the M6 straps
# that cross the channel join the two.
proc ring_channel_centres { } {
  # Columns of ring macros, by their left edge; a channel is a gap between two columns that
  # is narrower than a column.
  set columns [dict create]
  foreach inst [flow_macro_insts] {
    if { [[$inst getMaster] getName] ne "fakeram7_256x256" } {
      continue
    }
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
  set lefts [lsort -integer [dict keys $columns]]
  set centres {}
  for { set i 1 } { $i < [llength $lefts] } { incr i } {
    set west_right [dict get $columns [lindex $lefts [expr { $i - 1 }]]]
    set east_left [lindex $lefts $i]
    set gap [expr { $east_left - $west_right }]
    set width [expr { $west_right - [lindex $lefts [expr { $i - 1 }]] }]
    if { $gap > 0 && $gap < $width } {
      lappend centres [ord::dbu_to_microns [expr { ($west_right + $east_left) / 2 }]]
    }
  }
  if { [llength $centres] != 2 } {
    error "pdn: expected two ring channels, found [llength $centres]"
  }
  return $centres
}

set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel_centres [ring_channel_centres]
foreach centre $channel_centres {
  foreach {layer width spacing} {M5 0.12 0.072 M7 0.544 0.128} {
    # The VDD and VSS pair is centred on the channel's centre line.
    set offset [expr { $centre - $core_left - $width - $spacing / 2.0 }]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch \
      -offset [format %.3f $offset] -number_of_straps 1
  }
}
puts "pdn: ring channel straps on M5 and M7 at x = $channel_centres um"


if { [string match *side* $variant] } {
  foreach inst [flow_macro_insts] {
    if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
      continue
    }
    set box [$inst getBBox]
    set west [expr { [ord::dbu_to_microns [$box xMin]] - $halo - 1.0 }]
    set east [expr { [ord::dbu_to_microns [$box xMax]] + $halo + 1.0 }]
    foreach centre [list $west $east] {
      foreach {layer width spacing} {M5 0.12 0.072 M7 0.544 0.128} {
        set offset [expr { $centre - $core_left - $width - $spacing / 2.0 }]
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch \
          -offset [format %.3f $offset] -number_of_straps 1
      }
    }
    puts "try: query buffer side straps at $west $east"
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across the macros' M4 supply pins, M6 and M7 above them to the mesh
set macro_masters [lsort -unique [lmap inst [flow_macro_insts] { [$inst getMaster] getName }]]
set qhalo [expr { [string match *top* $variant] ? 0.0 : $halo }]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsearch -all -inline -not $macro_masters fakeram7_64x256] \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
define_pdn_grid -name qmacro -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [list $halo $qhalo $halo $qhalo]
add_pdn_stripe -grid qmacro -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid qmacro -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid qmacro -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_connect -grid qmacro -layers {M4 M5}
add_pdn_connect -grid qmacro -layers {M5 M6}
add_pdn_connect -grid qmacro -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid qmacro -layers {M7 M8}

pdngen -dont_add_pins

flow_save
