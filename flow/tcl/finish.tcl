# Fill, supplies, and the final database, DEF, netlist and GDS
source $::env(FLOW_TCL)/common.tcl

# Geometry only: this stage changes no timing, so no libraries are read.
read_db $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# The final files share the database's name: NAME.odb, NAME.def, NAME.v, NAME.gds.
regsub {\.odb(\.tmp)?$} $::env(FLOW_OUT) "" final
file mkdir [file dirname $final]

# Fill
# The platform's spacers and decaps in both flavours: a gap takes the threshold implant of
# the cells beside it.
set fill_masters {}
foreach flavour {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
check_placement

# Every row full: the standard cells cover every site of the rows.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
if { $cell_area != $row_area } {
  set dbu_area [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  error [format "rows not filled: %.3f um2 of %.3f um2 left empty" \
    [expr { ($row_area - $cell_area) / $dbu_area }] [expr { $row_area / $dbu_area }]]
}

# Supplies of the fill cells
global_connect

# Database, DEF and netlist
flow_save
write_def $final.def

# The netlist leaves out the cells that have no function (fill and taps).
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# GDS
# The LEF files the database was read from, by its technology's and libraries' names, and
# every cell layout of the kit; the macros have no layout in the kit and stay empty cells.
set lefs [list $::flow_platform/lef/[[$db getTech] getName].lef]
foreach lib [$db getLibs] {
  lappend lefs $::flow_platform/lef/[$lib getName].lef
}
foreach file_name $lefs {
  if { ![file exists $file_name] } {
    error "no LEF file $file_name"
  }
}
set layouts [lsort [glob $::flow_platform/gds/*.gds]]
set stream_log [exec klayout -zz -r $::env(FLOW_TCL)/gds.py \
  -rd tech=$::flow_platform/KLayout/asap7.lyt \
  -rd lefs=[join $lefs] \
  -rd gds_files=[join $layouts] \
  -rd black_boxes=[join $::flow_macros |] \
  -rd def_file=$final.def \
  -rd top=[$block getName] \
  -rd out_file=$final.gds 2>@1]
puts $stream_log
