# A small block for the tests of flow/tcl/ir_drop.tcl
#
# One fakeram7_64x256 and 48 inverters in a die of 70.2 x 64.8 um, with a grid in the manner of
# flow/tcl/pdn.tcl: M1 and M2 rails, M5, M6 and M7 straps at 10.8 um, an M8 and M9 mesh at
# 21.6 um whose M9 straps are the supply pins, and a macro grid on the macro's M4 pins. The
# instance names carry escaped brackets, as the synthesized netlist's do. With BLOCK_OPEN=1 the
# rails are not joined to the straps (no M2 to M5 vias), so VDD and VSS are not fully connected.
#
# Environment: PLATFORM_DIR, BLOCK_OUT (database written), BLOCK_OPEN (0 or 1).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef

# The netlist: escaped names as in the synthesized netlist, no signal nets
set netlist [file rootname $::env(BLOCK_OUT)].v
set stream [open $netlist w]
puts $stream "module seguidilla_attn ();"
puts $stream "  fakeram7_64x256 \\u_query_buffer/u_sram/u_macro  ();"
for { set index 0 } { $index < 48 } { incr index } {
  puts $stream "  INVx1_ASAP7_75t_R \\g_cell\[$index\]/u_inv  ();"
}
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design seguidilla_attn
set db [ord::get_db]
set block [ord::get_db_block]

# Supplies with their block terminals
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}

initialize_floorplan -die_area {0 0 70.2 64.8} -core_area {1.08 1.08 69.12 63.72} -site asap7sc7p5t

# The macro in the lower left corner, the inverters in twelve rows to its right
set macro [$block findInst {u_query_buffer\/u_sram\/u_macro}]
$macro setOrigin [ord::microns_to_dbu 2.16] [ord::microns_to_dbu 2.16]
$macro setPlacementStatus FIRM

set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set index 0
foreach entry [lrange $rows 20 31] {
  set row [lindex $entry 1]
  for { set column 0 } { $column < 4 } { incr column } {
    set inst [$block findInst "g_cell\\\[$index\\\]\\/u_inv"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr { [ord::microns_to_dbu 45.0] + $column * [ord::microns_to_dbu 5.4] }] [lindex $entry 0]
    $inst setPlacementStatus PLACED
    incr index
  }
}
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 8.1
add_pdn_connect -grid core -layers {M1 M2}
if { !$::env(BLOCK_OPEN) } {
  add_pdn_connect -grid core -layers {M2 M5}
}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
write_db $::env(BLOCK_OUT)
